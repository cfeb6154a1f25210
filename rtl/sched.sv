module sched
  import feq_pkg::*;
#(
  parameter int STREAMS = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [STREAMS-1:0]        sym_ready,
  input  logic [STREAMS-1:0]        stream_enable,
  input  logic [STREAMS*12-1:0]     ready_deadline,
  input  logic [STREAMS*DESC_W-1:0] ready_desc,
  input  logic                      engine_idle,
  output logic                      grant,
  output logic [DESC_W-1:0]         grant_desc
);

  // ranking, registered
  // bit i*STREAMS+j of sooner, for i < j, means stream i goes before stream j, so a tie goes to i
  logic [STREAMS-1:0]         candidate;
  logic [STREAMS*STREAMS-1:0] sooner;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate <= '0;
    end else begin
      candidate <= sym_ready & stream_enable;
    end
    for (int i = 0; i < STREAMS; i++) begin
      for (int j = 0; j < STREAMS; j++) begin
        if (j > i) begin
          sooner[i*STREAMS + j] <= ready_deadline[i*12 +: 12] <= ready_deadline[j*12 +: 12];
        end
      end
    end
  end

  // winner and grant
  logic [STREAMS-1:0] winner;
  logic [DESC_W-1:0]  winner_desc;

  always_comb begin
    winner_desc = '0;
    for (int i = 0; i < STREAMS; i++) begin
      winner[i] = candidate[i];
      for (int j = 0; j < STREAMS; j++) begin
        if (j < i) begin
          winner[i] = winner[i] & (!candidate[j] | !sooner[j*STREAMS + i]);
        end else if (j > i) begin
          winner[i] = winner[i] & (!candidate[j] | sooner[i*STREAMS + j]);
        end
      end
      winner_desc = winner_desc | ({DESC_W{winner[i]}} & ready_desc[i*DESC_W +: DESC_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= 1'b0;
    end else begin
      grant <= (|winner) & engine_idle & !grant;
    end
    grant_desc <= winner_desc;
  end

endmodule

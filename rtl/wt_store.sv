module wt_store
  import feq_pkg::*;
#(
  parameter int STREAMS = 4
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [63:0]          wt_data,
  input  logic                 wt_valid,
  input  logic                 wt_last,
  output logic                 wt_ready,

  input  logic [STREAMS-1:0]   ctx_active,
  input  logic [STREAMS*4-1:0] ctx_subframe,
  input  logic [STREAMS-1:0]   sym_ready,
  input  logic [STREAMS*4-1:0] ready_subframe,
  input  logic                 engine_busy,
  input  logic [DESC_W-1:0]    engine_desc,

  input  logic [1:0]           wt_hold,
  output logic                 wt_match,
  input  logic                 wt_rd_en,
  input  logic                 wt_rd_bank,
  input  logic [7:0]           wt_rd_row,
  output logic [63:0]          wt_rd_data
);

  localparam int SLOT_W = $clog2(2 * STREAMS);

  localparam logic [1:0] EXPECT_HEADER = 2'd0;
  localparam logic [1:0] WRITE_SET = 2'd1;
  localparam logic [1:0] DROP_SET = 2'd2;

  // input skid, written straight from the port
  logic [64:0] entry [2];
  logic        wr_ptr;
  logic        rd_ptr;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        take;
  logic        pop;
  logic        head_valid;
  logic [63:0] head;
  logic        head_last;
  logic        ready_q;

  // a reset that starts mid-cycle must not take a word, so ready drops with it
  assign wt_ready = ready_q && !rst;
  assign take = wt_valid && wt_ready;
  assign count_next = count + 2'(take) - 2'(pop);
  assign head_valid = (count != 2'd0);
  assign {head_last, head} = entry[rd_ptr];

  always_ff @(posedge clk) begin
    if (take) begin
      entry[wr_ptr] <= {wt_last, wt_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= 1'b0;
      rd_ptr <= 1'b0;
      count <= '0;
      ready_q <= 1'b0;
    end else begin
      if (take) begin
        wr_ptr <= !wr_ptr;
      end
      if (pop) begin
        rd_ptr <= !rd_ptr;
      end
      count <= count_next;
      ready_q <= (count_next != 2'd2);
    end
  end

  // held subframe per stream and bank, indexed by stream * 2 + bank
  // a slot's bank is its subframe's lowest bit, so only bits 3 to 1 are held
  logic [3:1]           held_subframe [2*STREAMS];
  logic [2*STREAMS-1:0] written;
  logic [2*STREAMS-1:0] complete;

  logic [2:0] engine_stream;
  logic [3:0] engine_subframe;

  assign engine_stream = engine_desc[D_STREAM +: 3];
  assign engine_subframe = engine_desc[D_SUBFRAME +: 4];

  // weights for the equalizer's symbol
  logic [SLOT_W-1:0] match_slot;

  assign match_slot = SLOT_W'({engine_stream, engine_subframe[0]});
  assign wt_match = (32'(engine_stream) < STREAMS) && written[match_slot] && complete[match_slot] && held_subframe[match_slot] == engine_subframe[3:1];

  // header acceptance
  logic [2:0]        head_stream;
  logic [3:0]        head_subframe;
  logic              head_bank;
  logic [SLOT_W-1:0] head_slot;
  logic [3:0]        head_held;
  logic              header_known;
  logic              outstanding;
  logic              accept;

  assign head_stream = head[2:0];
  assign head_subframe = head[7:4];
  assign head_bank = head_subframe[0];
  assign head_slot = SLOT_W'({head_stream, head_bank});
  assign head_held = {held_subframe[head_slot], head_bank};
  assign header_known = (32'(head_stream) < STREAMS) && (head_subframe <= 4'd9);

  always_comb begin
    outstanding = engine_busy && engine_stream == head_stream && engine_subframe == head_held;
    for (int s = 0; s < STREAMS; s++) begin
      if (head_stream == 3'(s)) begin
        if (ctx_active[s] && ctx_subframe[s*4 +: 4] == head_held) begin
          outstanding = 1'b1;
        end
        if (sym_ready[s] && ready_subframe[s*4 +: 4] == head_held) begin
          outstanding = 1'b1;
        end
      end
    end
  end

  assign accept = !(written[head_slot] && outstanding) && !(wt_hold[head_bank] && engine_stream == head_stream);

  // write sequencing
  logic [1:0] state;
  logic [2:0] set_stream;
  logic       set_bank;
  logic [5:0] set_word;
  logic [7:0] set_row;
  logic       write_stall;
  logic       write;

  assign write_stall = (wt_rd_en && wt_rd_bank == set_bank) || (wt_hold[set_bank] && engine_stream == set_stream);
  assign write = (state == WRITE_SET) && head_valid && !write_stall;

  assign pop = write || (head_valid && (state == DROP_SET || (state == EXPECT_HEADER && (accept || !header_known))));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= EXPECT_HEADER;
      written <= '0;
      complete <= '0;
    end else if (pop) begin
      case (state)
        EXPECT_HEADER: begin
          if (header_known) begin
            written[head_slot] <= 1'b1;
            complete[head_slot] <= 1'b0;
            state <= head_last ? EXPECT_HEADER : WRITE_SET;
          end else begin
            state <= head_last ? EXPECT_HEADER : DROP_SET;
          end
        end
        WRITE_SET: begin
          if (head_last) begin
            complete[SLOT_W'({set_stream, set_bank})] <= (set_word == 6'd49);
            state <= EXPECT_HEADER;
          end else if (set_word == 6'd49) begin
            state <= DROP_SET;
          end
        end
        default: begin
          if (head_last) begin
            state <= EXPECT_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXPECT_HEADER && pop && header_known) begin
      held_subframe[head_slot] <= head_subframe[3:1];
      set_stream <= head_stream;
      set_bank <= head_bank;
      set_word <= '0;
      set_row <= 8'(head_stream) * 8'd50;
    end else if (write) begin
      set_word <= set_word + 6'd1;
      set_row <= set_row + 8'd1;
    end
  end

  // weight banks, reads first
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [63:0] bank_data [2];
  logic        rd_bank_q;

  assign bank_read = {wt_rd_en && wt_rd_bank, wt_rd_en && !wt_rd_bank};
  assign bank_write = {write && set_bank, write && !set_bank};

  sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_read[0] || bank_write[0]),
    .we    (bank_write[0]),
    .addr  (bank_read[0] ? wt_rd_row : set_row),
    .wdata (head),
    .rdata (bank_data[0])
  );

  sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_read[1] || bank_write[1]),
    .we    (bank_write[1]),
    .addr  (bank_read[1] ? wt_rd_row : set_row),
    .wdata (head),
    .rdata (bank_data[1])
  );

  always_ff @(posedge clk) begin
    if (wt_rd_en) begin
      rd_bank_q <= wt_rd_bank;
    end
  end

  assign wt_rd_data = rd_bank_q ? bank_data[1] : bank_data[0];

  one_port_access: assert property (@(posedge clk) disable iff (rst) (bank_read & bank_write) == 2'b00);

endmodule

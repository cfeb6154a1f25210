module east_skid (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        space,
  output logic        port_valid,
  output logic [63:0] port_data,
  output logic        port_last,
  input  logic        port_ready
);

  logic [64:0] entry [2];
  logic        valid_q;
  logic        wr_ptr;
  logic        rd_ptr;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        load;
  logic        skid_write;
  logic        skid_read;

  // port ready drives the load enable directly, and words pushed while it is low wait in the entries
  assign load = !valid_q || port_ready;
  assign skid_read = load && count != 2'd0;
  assign skid_write = push && (count != 2'd0 || !load);
  assign count_next = count + 2'(skid_write) - 2'(skid_read);

  always_ff @(posedge clk) begin
    if (skid_write) begin
      entry[wr_ptr] <= {push_last, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= 1'b0;
      rd_ptr <= 1'b0;
      count <= '0;
      space <= 1'b0;
    end else begin
      if (skid_write) begin
        wr_ptr <= !wr_ptr;
      end
      if (skid_read) begin
        rd_ptr <= !rd_ptr;
      end
      count <= count_next;
      space <= (count_next != 2'd2);
    end
  end

  // port register, with valid dropped at once by a reset
  assign port_valid = valid_q && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      port_last <= 1'b0;
    end else if (load) begin
      valid_q <= skid_read || push;
      port_last <= skid_read ? entry[rd_ptr][64] : push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      port_data <= skid_read ? entry[rd_ptr][63:0] : push_data;
    end
  end

  no_overrun: assert property (@(posedge clk) disable iff (rst) !(skid_write && count == 2'd2 && !skid_read));

endmodule

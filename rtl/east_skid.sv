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

  logic        valid_q;
  logic        load;
  logic        skid_write;
  logic        skid_read;
  logic        skid_valid;
  logic [64:0] skid_head;

  // port ready drives the load enable directly, and words pushed while it is low wait in the entries
  assign load = !valid_q || port_ready;
  assign skid_read = load && skid_valid;
  assign skid_write = push && (skid_valid || !load);

  skid_fifo #(
    .WIDTH (65)
  ) u_entries (
    .clk        (clk),
    .rst        (rst),
    .push       (skid_write),
    .push_data  ({push_last, push_data}),
    .pop        (skid_read),
    .head_valid (skid_valid),
    .head_data  (skid_head),
    .space      (space)
  );

  // port register, with valid dropped at once by a reset
  assign port_valid = valid_q && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      port_last <= 1'b0;
    end else if (load) begin
      valid_q <= skid_read || push;
      port_last <= skid_read ? skid_head[64] : push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      port_data <= skid_read ? skid_head[63:0] : push_data;
    end
  end

endmodule

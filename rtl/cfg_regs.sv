module cfg_regs #(
  parameter int STREAMS = 4
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               access_req,
  input  logic               access_write,
  input  logic [7:0]         access_index,
  input  logic [31:0]        access_wdata,
  output logic               access_ack,
  output logic               access_ready,
  output logic [31:0]        access_rdata,

  output logic               phy_enable,
  output logic [15:0]        phy_cfg,
  output logic [STREAMS-1:0] stream_en,
  output logic [STREAMS-1:0] stream_carrier,
  output logic [9:0]         c0_mbsfn_map,
  output logic               c0_mbsfn_two,
  output logic [6:0]         c0_advance,
  output logic [2:0]         c0_vshift,
  output logic [9:0]         c1_mbsfn_map,
  output logic               c1_mbsfn_two,
  output logic [6:0]         c1_advance,
  output logic [2:0]         c1_vshift,

  input  logic               link_up,
  input  logic               lock_sync,
  input  logic               err_sync,
  input  logic               link_down,
  input  logic               err_rise,
  input  logic [STREAMS-1:0] overrun,
  input  logic               eq_done
);

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_PHY_CFG = 8'h02;
  localparam logic [7:0] REG_STREAM_EN = 8'h03;
  localparam logic [7:0] REG_STREAM_CARRIER = 8'h04;
  localparam logic [7:0] REG_C0_MBSFN = 8'h08;
  localparam logic [7:0] REG_C0_TIMING = 8'h09;
  localparam logic [7:0] REG_C1_MBSFN = 8'h0A;
  localparam logic [7:0] REG_C1_TIMING = 8'h0B;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_LINK_DOWN_COUNT = 8'h11;
  localparam logic [7:0] REG_ERR_COUNT = 8'h12;
  localparam logic [7:0] REG_OVERRUN = 8'h13;
  localparam logic [7:0] REG_OVERRUN_COUNT = 8'h14;
  localparam logic [7:0] REG_SYMBOL_COUNT = 8'h1C;
  localparam logic [7:0] REG_CLEAR = 8'h1D;

  localparam logic [31:0] ID_VALUE = 32'h5046_0000 | 32'(STREAMS);

  // request handshake
  // the handshake flops keep their state through a core reset. an access that
  // meets a core reset is then performed exactly once, before the reset or
  // after it, and its held read data never changes while the ring samples it.
  logic request;
  logic perform;
  logic write_access;

  sync_2ff u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (access_req),
    .q   (request)
  );

  assign perform = request & !access_ack & !rst;
  assign write_access = perform & access_write;

  always_ff @(posedge clk) begin
    if (perform)
      access_ack <= 1'b1;
    else if (!request)
      access_ack <= 1'b0;
  end

  always_ff @(posedge clk) begin
    access_ready <= !rst;
  end

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      phy_enable <= 1'b0;
      phy_cfg <= '0;
      stream_en <= '0;
      stream_carrier <= '0;
      c0_mbsfn_map <= '0;
      c0_mbsfn_two <= 1'b0;
      c0_advance <= '0;
      c0_vshift <= '0;
      c1_mbsfn_map <= '0;
      c1_mbsfn_two <= 1'b0;
      c1_advance <= '0;
      c1_vshift <= '0;
    end else if (write_access) begin
      case (access_index)
        REG_CTRL: begin
          phy_enable <= access_wdata[0];
        end
        REG_PHY_CFG: begin
          phy_cfg <= access_wdata[15:0];
        end
        REG_STREAM_EN: begin
          stream_en <= access_wdata[STREAMS-1:0];
        end
        REG_STREAM_CARRIER: begin
          stream_carrier <= access_wdata[STREAMS-1:0];
        end
        REG_C0_MBSFN: begin
          c0_mbsfn_map <= access_wdata[9:0];
          c0_mbsfn_two <= access_wdata[16];
        end
        REG_C0_TIMING: begin
          c0_advance <= access_wdata[6:0];
          c0_vshift <= access_wdata[10:8];
        end
        REG_C1_MBSFN: begin
          c1_mbsfn_map <= access_wdata[9:0];
          c1_mbsfn_two <= access_wdata[16];
        end
        REG_C1_TIMING: begin
          c1_advance <= access_wdata[6:0];
          c1_vshift <= access_wdata[10:8];
        end
        default: begin
        end
      endcase
    end
  end

  // status bits and counters
  logic                clear;
  logic [STREAMS-1:0]  overrun_clear;
  logic                err_sticky;
  logic [STREAMS-1:0]  overrun_sticky;
  logic [15:0]         link_down_count;
  logic [15:0]         err_count;
  logic [15:0]         overrun_count [STREAMS];
  logic [31:0]         symbol_count;

  // an event in the cycle of a clear is kept, so a clear never hides one.
  assign clear = write_access & (access_index == REG_CLEAR) & access_wdata[0];
  assign overrun_clear = (write_access && access_index == REG_OVERRUN) ? access_wdata[STREAMS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (rst)
      err_sticky <= 1'b0;
    else if (err_rise)
      err_sticky <= 1'b1;
    else if (clear)
      err_sticky <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      overrun_sticky <= '0;
    else
      overrun_sticky <= (overrun_sticky & ~overrun_clear) | overrun;
  end

  always_ff @(posedge clk) begin
    if (rst)
      link_down_count <= '0;
    else if (clear)
      link_down_count <= {15'd0, link_down};
    else if (link_down && link_down_count != 16'hFFFF)
      link_down_count <= link_down_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      err_count <= '0;
    else if (clear)
      err_count <= {15'd0, err_rise};
    else if (err_rise && err_count != 16'hFFFF)
      err_count <= err_count + 16'd1;
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_overrun_count
    always_ff @(posedge clk) begin
      if (rst)
        overrun_count[s] <= '0;
      else if (clear)
        overrun_count[s] <= {15'd0, overrun[s]};
      else if (overrun[s] && overrun_count[s] != 16'hFFFF)
        overrun_count[s] <= overrun_count[s] + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      symbol_count <= '0;
    else if (clear)
      symbol_count <= {31'd0, eq_done};
    else if (eq_done)
      symbol_count <= symbol_count + 32'd1;
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_index)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value[0] = phy_enable;
      REG_PHY_CFG: read_value[15:0] = phy_cfg;
      REG_STREAM_EN: read_value[STREAMS-1:0] = stream_en;
      REG_STREAM_CARRIER: read_value[STREAMS-1:0] = stream_carrier;
      REG_C0_MBSFN: read_value = {15'd0, c0_mbsfn_two, 6'd0, c0_mbsfn_map};
      REG_C0_TIMING: read_value = {21'd0, c0_vshift, 1'b0, c0_advance};
      REG_C1_MBSFN: read_value = {15'd0, c1_mbsfn_two, 6'd0, c1_mbsfn_map};
      REG_C1_TIMING: read_value = {21'd0, c1_vshift, 1'b0, c1_advance};
      REG_STATUS: read_value[3:0] = {err_sticky, err_sync, lock_sync, link_up};
      REG_LINK_DOWN_COUNT: read_value[15:0] = link_down_count;
      REG_ERR_COUNT: read_value[15:0] = err_count;
      REG_OVERRUN: read_value[STREAMS-1:0] = overrun_sticky;
      REG_SYMBOL_COUNT: read_value = symbol_count;
      default: begin
        for (int s = 0; s < STREAMS; s++) begin
          if (access_index == REG_OVERRUN_COUNT + 8'(s))
            read_value[15:0] = overrun_count[s];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform)
      access_rdata <= read_value;
  end

endmodule

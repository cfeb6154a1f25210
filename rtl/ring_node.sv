module ring_node #(
  parameter logic [4:0] NODE_ID = 5'd1
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic        access_req,
  output logic        access_write,
  output logic [7:0]  access_index,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic        access_ready,
  input  logic [31:0] access_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    ACCESS,
    RESPOND,
    SEND
  } state_t;

  state_t state;

  // core handshake inputs
  logic ack;
  logic ready;

  sync_2ff #(
    .WIDTH (2)
  ) u_core_sync (
    .clk (clk),
    .rst (rst),
    .d   ({access_ack, access_ready}),
    .q   ({ack, ready})
  );

  // frame alignment
  // the node joins the ring only at a gap between frames, so the tail of a
  // frame that was in progress during reset is dropped.
  logic rx_aligned;

  always_ff @(posedge clk) begin
    if (!ring_in_frame)
      rx_aligned <= 1'b1;
    else if (rst)
      rx_aligned <= 1'b0;
  end

  logic       rx_valid;
  logic [2:0] rx_count;
  logic       rx_first;
  logic       rx_last;
  logic       rx_match;

  assign rx_valid = ring_in_frame & rx_aligned;
  assign rx_first = rx_valid & (rx_count == 3'd0);
  assign rx_last = rx_valid & (rx_count == 3'd5);
  assign rx_match = (ring_in_data[4:0] == NODE_ID) & !ring_in_data[6];

  always_ff @(posedge clk) begin
    if (rst || !rx_valid || rx_count == 3'd5)
      rx_count <= 3'd0;
    else
      rx_count <= rx_count + 3'd1;
  end

  // absorb and capture decisions
  logic frame_absorb;
  logic frame_capture;
  logic absorb;
  logic capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_absorb <= 1'b0;
      frame_capture <= 1'b0;
    end else if (rx_first) begin
      frame_absorb <= rx_match;
      frame_capture <= rx_match & (state == IDLE);
    end
  end

  assign absorb = rx_first ? rx_match : frame_absorb;
  assign capture = rx_first ? rx_match & (state == IDLE) : frame_capture;

  // request registers, reused for the response data
  logic [31:0] frame_data;
  logic        reply_error;
  logic [2:0]  tx_count;

  always_ff @(posedge clk) begin
    if (rx_valid && capture) begin
      case (rx_count)
        3'd0: access_write <= ring_in_data[7];
        3'd1: access_index <= ring_in_data;
        3'd2: frame_data[7:0] <= ring_in_data;
        3'd3: frame_data[15:8] <= ring_in_data;
        3'd4: frame_data[23:16] <= ring_in_data;
        3'd5: frame_data[31:24] <= ring_in_data;
        default: begin
        end
      endcase
    end else if (state == ACCESS && ack && !access_write) begin
      frame_data <= access_rdata;
    end
  end

  assign access_wdata = frame_data;

  // request and response sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      access_req <= 1'b0;
      reply_error <= 1'b0;
      tx_count <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (rx_last && capture) begin
            reply_error <= 1'b0;
            state <= ISSUE;
          end
        end
        // the core state is checked only before a request is raised, because
        // a raised request is always performed, if need be after a core reset
        ISSUE: begin
          if (!ready) begin
            reply_error <= 1'b1;
            state <= RESPOND;
          end else if (!ack) begin
            access_req <= 1'b1;
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (ack) begin
            access_req <= 1'b0;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          tx_count <= 3'd0;
          if (!ring_in_frame)
            state <= SEND;
        end
        SEND: begin
          tx_count <= tx_count + 3'd1;
          if (tx_count == 3'd5)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // response bytes
  logic [7:0] reply_byte;

  always_comb begin
    case (tx_count)
      3'd0: reply_byte = {access_write, 1'b1, reply_error, NODE_ID};
      3'd1: reply_byte = access_index;
      3'd2: reply_byte = frame_data[7:0];
      3'd3: reply_byte = frame_data[15:8];
      3'd4: reply_byte = frame_data[23:16];
      default: reply_byte = frame_data[31:24];
    endcase
  end

  // ring output
  // a frame that arrives while the node sends its response is dropped. the
  // master keeps one frame outstanding, so this happens only on a protocol
  // error.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end else if (state == SEND) begin
      ring_out_frame <= 1'b1;
      ring_out_data <= reply_byte;
    end else if (rx_valid && !absorb) begin
      ring_out_frame <= 1'b1;
      ring_out_data <= ring_in_data;
    end else begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end
  end

endmodule

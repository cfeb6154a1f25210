module fft_twiddle (
  input  logic        clk,
  input  logic [32:0] exponent,
  output logic [95:0] twiddle
);

  localparam real PI = 3.141592653589793;

  function automatic logic [31:0] octant_entry(input int m);
    real angle;
    int cosine;
    int sine;
    angle = 2.0 * PI * m / 2048.0;
    cosine = $rtoi(32768.0 * $cos(angle) + 0.5);
    sine = $rtoi(32768.0 * $sin(angle) + 0.5);
    if (cosine > 32767)
      cosine = 32767;
    return {sine[15:0], cosine[15:0]};
  endfunction

  // cos in [15:0], sin in [31:16], first octant of W2048
  logic [31:0] octant [257];

  for (genvar m = 0; m <= 256; m++) begin : octant_table
    assign octant[m] = octant_entry(m);
  end

  for (genvar k = 0; k < 3; k++) begin : lookup
    logic [8:0]  offset;
    logic [8:0]  index;
    logic        mirror;
    logic        mirror_entry;
    logic [1:0]  quadrant;
    logic [1:0]  quadrant_entry;
    logic [31:0] entry;
    logic [15:0] cosine;
    logic [15:0] sine;

    assign offset = exponent[11*k +: 9];

    // octant index
    always_ff @(posedge clk) begin
      mirror <= offset > 9'd256;
      index <= offset > 9'd256 ? 9'(10'd512 - 10'(offset)) : offset;
      quadrant <= exponent[11*k + 9 +: 2];
    end

    // table
    always_ff @(posedge clk) begin
      entry <= octant[index];
      mirror_entry <= mirror;
      quadrant_entry <= quadrant;
    end

    // octant and quadrant symmetry
    assign cosine = mirror_entry ? entry[31:16] : entry[15:0];
    assign sine = mirror_entry ? entry[15:0] : entry[31:16];

    // exponents stay below 1536, so the fourth quadrant never occurs
    always_ff @(posedge clk) begin
      case (quadrant_entry)
        2'd0: twiddle[32*k +: 32] <= {sine, cosine};
        2'd1: twiddle[32*k +: 32] <= {cosine, -sine};
        default: twiddle[32*k +: 32] <= {-sine, -cosine};
      endcase
    end
  end

endmodule

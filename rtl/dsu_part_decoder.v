// Tile decoder, giving the 16 stencil values of one quadrant from the tile words.
module dsu_part_decoder (
  input  wire [1:0]   encoding,
  input  wire [7:0]   value_a,
  input  wire [7:0]   value_b,
  input  wire [7:0]   classes,
  input  wire [63:0]  mask,
  input  wire [127:0] raw_word,
  input  wire [1:0]   quad,
  output reg  [127:0] values
);

  reg [15:0] quad_mask;
  reg [1:0]  raw_class;
  reg [1:0]  quad_class;
  integer    i;

  // QUADRANT CLASS
  always @(*) begin
    case (quad)
      2'd0: begin
        quad_mask = mask[15:0];
        raw_class = classes[1:0];
      end
      2'd1: begin
        quad_mask = mask[31:16];
        raw_class = classes[3:2];
      end
      2'd2: begin
        quad_mask = mask[47:32];
        raw_class = classes[5:4];
      end
      default: begin
        quad_mask = mask[63:48];
        raw_class = classes[7:6];
      end
    endcase

    if (encoding[1])
      quad_class = raw_class;
    else if (encoding[0])
      quad_class = 2'd2;
    else
      quad_class = 2'd0;
  end

  // SAMPLE VALUES
  always @(*) begin
    for (i = 0; i < 16; i = i + 1) begin
      case (quad_class)
        2'd0:    values[8*i +: 8] = value_a;
        2'd1:    values[8*i +: 8] = value_b;
        2'd2:    values[8*i +: 8] = quad_mask[i] ? value_b : value_a;
        default: values[8*i +: 8] = raw_word[8*i +: 8];
      endcase
    end
  end

endmodule

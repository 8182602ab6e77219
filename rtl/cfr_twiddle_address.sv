module cfr_twiddle_address (
  input  logic clk,
  input  logic slot,
  input  logic enable,
  input  logic [3:0] shift,
  input  logic [2:0] stride_shift,
  input  logic valid,
  input  logic [9:0] index,
  output logic read,
  output logic [7:0] address,
  output logic through,
  output logic swap,
  output logic [1:0] rotation
);

  logic [8:0] word;
  logic [10:0] position;
  logic [8:0] offset_mask;
  logic [8:0] scaled;
  logic [10:0] quotient;

  logic valid_scaled;
  logic [8:0] scaled_q;
  logic [1:0] quarter_q;

  logic valid_product;
  logic [10:0] product;
  logic [8:0] residue;
  logic residue_zero;
  logic upper;

  logic [1:0] through_line;
  logic [1:0] swap_line;
  logic [1:0] rotation_line [2];

  // output position of the slot
  cfr_group_word u_group_word (
    .group        (index[9:3]),
    .index        (index[2:1]),
    .stride_shift (stride_shift),
    .word         (word)
  );

  assign position = {word, index[0], slot};

  // m = position mod d, scaled to nine bits, and q = (position / d) mod 4
  assign offset_mask = 9'((10'd1 << shift) - 10'd1);
  assign scaled = (position[8:0] & offset_mask) << (4'd9 - shift);
  assign quotient = position >> shift;

  always_ff @(posedge clk) begin
    valid_scaled <= valid & enable;
    scaled_q <= scaled;
    quarter_q <= quotient[1:0];
  end

  // t = q * m * 512 / d
  always_ff @(posedge clk) begin
    valid_product <= valid_scaled;
    if (valid_scaled) begin
      product <= (quarter_q[0] ? {2'b00, scaled_q} : 11'd0) + (quarter_q[1] ? {1'b0, scaled_q, 1'b0} : 11'd0);
    end else begin
      product <= 11'd0;
    end
  end

  // octant folding: table word k-1 holds index k, the upper half uses 512 - u
  assign residue = product[8:0];
  assign residue_zero = residue == 9'd0;
  assign upper = residue[8] & (residue[7:0] != 8'd0);

  assign read = valid_product & ~residue_zero;
  assign address = upper ? ~residue[7:0] : 8'(residue - 9'd1);

  always_ff @(posedge clk) begin
    through_line[0] <= ~valid_product | residue_zero;
    swap_line[0] <= upper;
    rotation_line[0] <= product[10:9];
    through_line[1] <= through_line[0];
    swap_line[1] <= swap_line[0];
    rotation_line[1] <= rotation_line[0];
  end

  assign through = through_line[1];
  assign swap = swap_line[1];
  assign rotation = rotation_line[1];

endmodule

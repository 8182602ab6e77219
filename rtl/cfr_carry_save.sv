module cfr_carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int NEXT = ROWS - GROUPS;

  if (ROWS == 1) begin : single
    assign sum = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : pair
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : reduce
    logic [WIDTH-1:0] reduced [NEXT];

    // full adders on every group of three rows, carries move up one bit
    for (genvar g = 0; g < GROUPS; g++) begin : group
      assign reduced[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      assign reduced[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
    end

    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : rest
      assign reduced[r - GROUPS] = rows[r];
    end

    cfr_carry_save #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (reduced),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule

module cfr_group_word (
  input  logic [6:0] group,
  input  logic [1:0] index,
  input  logic [2:0] stride_shift,
  output logic [8:0] word
);

  // the two index bits sit at the word stride of the pass
  always_comb begin
    case (stride_shift)
      3'd1: word = {group[6:1], index, group[0]};
      3'd3: word = {group[6:3], index, group[2:0]};
      3'd5: word = {group[6:5], index, group[4:0]};
      3'd7: word = {index, group};
      default: word = {group, index};
    endcase
  end

endmodule

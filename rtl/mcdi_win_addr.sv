// ----------------------------------------------------------------------------
// mcdi_win_addr.sv: bank addresses of one window read
// ----------------------------------------------------------------------------

module mcdi_win_addr (
  input  logic           chroma,
  input  logic [5:0]     word,      // word column of read word 0, 0 to 39
  input  logic [4:0]     line,      // window line of the first line
  output logic [7:0][7:0] addr
);

  logic [3:0] group_low;
  logic [3:0] group_high;
  logic [3:0] pair_first;
  logic [3:0] pair_second;
  logic [5:0] line_next;

  assign group_low   = word[5:2];
  assign group_high  = (group_low == 4'd9) ? 4'd0 : group_low + 4'd1;
  assign line_next   = {1'b0, line} + 6'd1;
  assign pair_first  = line[4:1];
  assign pair_second = line_next[4:1];

  // A bank column left of the read's first word holds the next group
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [3:0] group;
      logic [3:0] pair;
      group = (2'(bank) < word[1:0]) ? group_high : group_low;
      pair  = ((bank >> 2) == line[0]) ? pair_first : pair_second;
      addr[bank] = 8'(20 * pair) + 8'(2 * group) + 8'(chroma);
    end
  end

endmodule

// ==========================================================================
// oban_cu_arith.sv : log-depth compare and add functions
// ==========================================================================

// The 32-bit compares and adds are written as prefix trees, so that their
// depth does not rest on the carry structure that synthesis picks.
package oban_cu_arith;

  // {a < b, a == b}, signed when is_signed is set
  function automatic logic [1:0] compare(input logic [31:0] a, input logic [31:0] b, input logic is_signed);
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] less;
    logic [31:0] equal;
    x     = {a[31] ^ is_signed, a[30:0]};
    y     = {b[31] ^ is_signed, b[30:0]};
    less  = ~x & y;
    equal = ~(x ^ y);
    for (int width = 1; width < 32; width = width * 2) begin
      for (int i = 0; i < 32; i = i + 2 * width) begin
        less[i]  = less[i + width] | (equal[i + width] & less[i]);
        equal[i] = equal[i + width] & equal[i];
      end
    end
    compare = {less[0], equal[0]};
  endfunction

  // The larger of two signed values when is_max is set, else the smaller
  function automatic logic [31:0] min_max(input logic [31:0] a, input logic [31:0] b, input logic is_max);
    logic [1:0] order;
    order   = compare(a, b, 1'b1);
    min_max = (order[1] ^ is_max) ? a : b;
  endfunction

  // Carry-save step: {carry, sum} of three addends
  function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [30:0] majority;
    majority   = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    carry_save = {majority, 1'b0, a ^ b ^ c};
  endfunction

  // a + b modulo 2^32 by a Sklansky prefix tree
  function automatic logic [31:0] add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] carry_generate;
    logic [31:0] carry_propagate;
    logic [4:0]  below;
    carry_generate  = a & b;
    carry_propagate = a ^ b;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (((i >> level) & 1) == 1) begin
          below              = 5'(((i >> (level + 1)) << (level + 1)) + (1 << level) - 1);
          carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[below]);
          carry_propagate[i] = carry_propagate[i] & carry_propagate[below];
        end
      end
    end
    add = a ^ b ^ {carry_generate[30:0], 1'b0};
  endfunction

endpackage

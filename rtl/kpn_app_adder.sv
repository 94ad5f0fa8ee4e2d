// Adder tree

module kpn_app_adder (
  input  logic         clk,
  input  logic [449:0] products,
  output logic [22:0]  sum
);

  logic [20:0] group_sum [5];

  // Reduce three addends to a sum and a carry word
  function automatic logic [45:0] compress(input logic [22:0] a, input logic [22:0] b, input logic [22:0] c);
    logic [22:0] partial_sum;
    logic [22:0] carry;
    partial_sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, partial_sum};
  endfunction

  // Add five addends in three carry-save levels and one carry-propagate adder
  function automatic logic [22:0] add_five(input logic [22:0] a, input logic [22:0] b, input logic [22:0] c,
                                           input logic [22:0] d, input logic [22:0] e);
    logic [45:0] first;
    logic [45:0] second;
    logic [45:0] third;
    first = compress(a, b, c);
    second = compress(d, e, first[22:0]);
    third = compress(first[45:23], second[22:0], second[45:23]);
    return third[22:0] + third[45:23];
  endfunction

  // Add the taps of each window row
  always_ff @(posedge clk) begin
    for (int g = 0; g < 5; g++) begin
      group_sum[g] <= 21'(add_five(23'(products[90 * g +: 18]), 23'(products[90 * g + 18 +: 18]),
                                   23'(products[90 * g + 36 +: 18]), 23'(products[90 * g + 54 +: 18]),
                                   23'(products[90 * g + 72 +: 18])));
    end
  end

  // Add the rows
  assign sum = add_five(23'(group_sum[0]), 23'(group_sum[1]), 23'(group_sum[2]), 23'(group_sum[3]),
                        23'(group_sum[4]));

endmodule

// Late select of an input stage's next state

module kpn_top_take #(
  parameter int WIDTH = 1
) (
  input  logic             take,
  input  logic [WIDTH-1:0] taken,
  input  logic [WIDTH-1:0] kept,
  output logic [WIDTH-1:0] next
);

  assign next = take ? taken : kept;

endmodule

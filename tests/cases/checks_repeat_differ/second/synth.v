module same;
endmodule

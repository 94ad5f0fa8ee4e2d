# Drop the reset of the luma frame position
/if (!rst_n) begin/,/end/{
  /^ *column <= 10'd0;$/d
  /^ *row <= 12'd0;$/d
}

module compressor_mantissa (
  input  logic [18:0] value,
  input  logic [10:0] shift,
  output logic [8:0]  mantissa
);

  // value shifted right by e - 1, so bit 0 is the rounding bit; e is the
  // smallest exponent that fits the block, so ten bits hold every result
  logic [9:0] scaled;

  always_comb begin
    scaled = 10'd0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      for (int exponent = 0; exponent < 11; exponent++) begin
        if (bit_index + exponent > 0) begin
          scaled[bit_index] = scaled[bit_index] | (shift[exponent] & value[bit_index + exponent - 1]);
        end
      end
    end
  end

  // round half up; only 511 at the rounding bit can pass 255
  logic overflow;

  assign overflow = (scaled[9:1] == 9'h0ff);
  assign mantissa = scaled[9:1] + {8'd0, scaled[0] & !overflow};

endmodule

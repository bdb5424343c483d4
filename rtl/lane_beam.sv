module lane_beam (
  input  logic               clk,
  input  logic               round_enable,
  input  logic signed [28:0] antenna0_re,
  input  logic signed [28:0] antenna0_im,
  input  logic signed [28:0] antenna1_re,
  input  logic signed [28:0] antenna1_im,
  output logic        [31:0] beam
);

  // antenna sum, rounding constant already in the products
  logic [19:0] sum_re;
  logic [19:0] sum_im;

  always_ff @(posedge clk) begin
    sum_re <= 20'((30'(antenna0_re) + 30'(antenna1_re)) >>> 10);
    sum_im <= 20'((30'(antenna0_im) + 30'(antenna1_im)) >>> 10);
  end

  // saturate
  logic [15:0] beam_re;
  logic [15:0] beam_im;

  assign beam_re = saturate(sum_re);
  assign beam_im = saturate(sum_im);

  always_ff @(posedge clk) begin
    if (round_enable) begin
      beam <= {beam_im, beam_re};
    end
  end

  function automatic logic [15:0] saturate(input logic [19:0] value);
    logic in_range;
    in_range = (value[19:15] == {5{value[15]}});
    if (in_range) begin
      return value[15:0];
    end
    return value[19] ? 16'h8000 : 16'h7fff;
  endfunction

endmodule

module cmul (
  input  logic               clk,
  input  logic signed [15:0] x_re,
  input  logic signed [15:0] x_im,
  input  logic signed [11:0] w_re,
  input  logic signed [11:0] w_im,
  output logic signed [28:0] p_re,
  output logic signed [28:0] p_im
);

  // weight in three unsigned slices and a signed top slice
  logic signed [3:0] w_re_slice [4];
  logic signed [3:0] w_im_slice [4];

  for (genvar s = 0; s < 3; s++) begin : g_slice
    assign w_re_slice[s] = {1'b0, w_re[3 * s +: 3]};
    assign w_im_slice[s] = {1'b0, w_im[3 * s +: 3]};
  end

  assign w_re_slice[3] = {w_re[11], w_re[11:9]};
  assign w_im_slice[3] = {w_im[11], w_im[11:9]};

  // partial products
  logic signed [19:0] re_re [4];
  logic signed [19:0] im_im [4];
  logic signed [19:0] re_im [4];
  logic signed [19:0] im_re [4];

  for (genvar s = 0; s < 4; s++) begin : g_partial
    always_ff @(posedge clk) begin
      re_re[s] <= x_re * w_re_slice[s];
      im_im[s] <= x_im * w_im_slice[s];
      re_im[s] <= x_re * w_im_slice[s];
      im_re[s] <= x_im * w_re_slice[s];
    end
  end

  // real products
  logic signed [27:0] re_re_sum;
  logic signed [27:0] im_im_sum;
  logic signed [27:0] re_im_sum;
  logic signed [27:0] im_re_sum;

  always_ff @(posedge clk) begin
    re_re_sum <= join_slices(re_re);
    im_im_sum <= join_slices(im_im);
    re_im_sum <= join_slices(re_im);
    im_re_sum <= join_slices(im_re);
  end

  // complex product, with half the rounding constant of the beam sum
  always_ff @(posedge clk) begin
    p_re <= 29'(re_re_sum) - 29'(im_im_sum) + 29'sd256;
    p_im <= 29'(re_im_sum) + 29'(im_re_sum) + 29'sd256;
  end

  function automatic logic signed [27:0] join_slices(input logic signed [19:0] slice [4]);
    logic signed [27:0] sum;
    sum = 28'(slice[0]);
    sum = sum + (28'(slice[1]) <<< 3);
    sum = sum + (28'(slice[2]) <<< 6);
    sum = sum + (28'(slice[3]) <<< 9);
    return sum;
  endfunction

endmodule

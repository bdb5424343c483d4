module segmenter_plan (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic [4*9-1:0] cfg_rb_count,
  output logic [4*9-1:0] plan_count,
  output logic [4*5-1:0] plan_size,
  output logic [4*5-1:0] plan_extra
);

  // one carrier at a time, M = ceil(R / 17), then q and m as quotient and
  // remainder of R / M, written together with the R they came from
  logic [1:0] carrier;
  logic [2:0] step;
  logic [8:0] count;
  logic [4:0] messages;
  logic [8:0] remainder;
  logic [3:0] quotient;
  logic [4:0] messages_next;
  logic [2:0] shift;
  logic        fits;
  logic [13:0] divisor;

  always_comb begin
    messages_next = 5'd1;
    for (int k = 1; k < 17; k++) begin
      if (count > 9'(17 * k)) begin
        messages_next = 5'(k + 1);
      end
    end
  end

  assign shift = 3'd6 - step;
  assign divisor = 14'(messages) << shift;
  assign fits = 14'(remainder) >= divisor;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      carrier <= '0;
      step <= '0;
      count <= 9'd1;
      messages <= 5'd1;
      remainder <= '0;
      quotient <= '0;
      plan_count <= {4{9'd1}};
      plan_size <= {4{5'd1}};
      plan_extra <= '0;
    end else begin
      // step 0 load, 1 messages, 2 to 6 quotient bits 4 to 0
      if (step == 3'd0) begin
        count <= cfg_rb_count[9*carrier +: 9];
        step <= 3'd1;
      end else if (step == 3'd1) begin
        messages <= messages_next;
        remainder <= count;
        quotient <= '0;
        step <= 3'd2;
      end else begin
        if (fits) begin
          remainder <= remainder - divisor[8:0];
        end
        quotient <= {quotient[2:0], fits};
        if (step == 3'd6) begin
          for (int c = 0; c < 4; c++) begin
            if (carrier == 2'(c)) begin
              plan_count[9*c +: 9] <= count;
              plan_size[5*c +: 5] <= {quotient[3:0], fits};
              plan_extra[5*c +: 5] <= fits ? 5'(remainder - divisor[8:0]) : remainder[4:0];
            end
          end
          carrier <= carrier + 2'd1;
          step <= 3'd0;
        end else begin
          step <= step + 3'd1;
        end
      end
    end
  end

endmodule

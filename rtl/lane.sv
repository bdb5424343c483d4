module lane #(
  parameter int BEAMS = 4
) (
  input  logic                 core_clk,
  input  logic                 lane_clk,
  input  logic                 core_rst_n,
  input  logic                 lane_rst_n,
  input  logic [63:0]          lane_data,
  input  logic                 lane_valid,
  input  logic                 lane_first,
  input  logic                 lane_last,
  input  logic                 lane_slot,
  output logic [BEAMS*32-1:0]  beam_data,
  output logic                 beam_valid,
  output logic                 beam_first,
  output logic                 beam_last,
  output logic                 beam_slot,
  input  logic                 wgt_valid,
  input  logic [4:0]           wgt_addr,
  input  logic [23:0]          wgt_data,
  input  logic                 wgt_commit,
  input  logic                 scan_mode,
  // chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]           scan_out
);

  localparam int PRODUCTS = 2 * BEAMS;
  localparam int TRACK = 8;

  assign scan_out = '0;

  // reset synchronizers
  logic core_rst_n_sync;
  logic lane_rst_n_sync;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  reset_sync u_lane_reset (
    .clk        (lane_clk),
    .rst_n      (lane_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (lane_rst_n_sync)
  );

  // lane bus capture
  logic [63:0] capture_data;
  logic        capture_first;
  logic        capture_last;
  logic        capture_slot;
  logic        capture_toggle;

  always_ff @(posedge lane_clk) begin
    capture_data <= lane_data;
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n_sync) begin
      capture_first <= 1'b0;
      capture_last <= 1'b0;
      capture_slot <= 1'b0;
      capture_toggle <= 1'b0;
    end else if (lane_valid) begin
      capture_first <= lane_first;
      capture_last <= lane_last;
      capture_slot <= lane_slot;
      capture_toggle <= ~capture_toggle;
    end
  end

  // lane to core transfer
  // These registers have no reset and follow the lane side through a core
  // reset, so that a toggle left over from before the reset never shows as a
  // word. cross_open takes the lane reset straight from its synchronizer,
  // which asserts without a lane clock edge, to mask the toggle that the lane
  // reset clears after the lane clock restarts.
  logic [63:0] cross_data;
  logic        cross_first;
  logic        cross_last;
  logic        cross_slot;
  logic        cross_toggle;
  logic        cross_open;
  logic        toggle_seen;
  logic        arrival;

  always_ff @(posedge core_clk) begin
    cross_data <= capture_data;
    cross_first <= capture_first;
    cross_last <= capture_last;
    cross_slot <= capture_slot;
    cross_toggle <= capture_toggle;
    cross_open <= lane_rst_n_sync;
    toggle_seen <= cross_toggle;
  end

  assign arrival = (cross_toggle ^ toggle_seen) & cross_open;

  // word stage and carrier count
  logic [63:0] word_data;
  logic [1:0]  word_carrier;
  logic [1:0]  carrier_count;

  // word_data holds a word for the three cycles after its arrival, as long
  // as capture_data holds it for a whole lane cycle
  always_ff @(posedge core_clk) begin
    word_data <= cross_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      word_carrier <= 2'd0;
      carrier_count <= 2'd0;
    end else if (arrival) begin
      if (cross_first) begin
        word_carrier <= 2'd0;
        carrier_count <= 2'd1;
      end else begin
        word_carrier <= carrier_count;
        carrier_count <= carrier_count + 2'd1;
      end
    end
  end

  // valid and markers along the pipeline: {slot, last, first, valid}
  logic [TRACK-1:0][3:0] track;
  logic [2:0]            phase;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      track <= '0;
    end else begin
      track <= {track[TRACK-2:0], {cross_slot, cross_last, cross_first, 1'b1} & {4{arrival}}};
    end
  end

  assign phase = {track[2][0], track[1][0], track[0][0]};

  // one word a lane cycle at most
  // the raw reset also disables it, because a random start state can hold the synchronized
  // reset released until the first edge of the reset
  assert property (@(posedge core_clk) disable iff (!core_rst_n_sync || !core_rst_n) arrival |-> !phase[0] && !phase[1]);

  // weight sets and selection
  logic [2:0][23:0] weight;

  lane_weights #(
    .BEAMS (BEAMS)
  ) u_weights (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .wgt_valid   (wgt_valid),
    .wgt_addr    (wgt_addr),
    .wgt_data    (wgt_data),
    .wgt_commit  (wgt_commit),
    .load_active (arrival & cross_slot),
    .carrier     (word_carrier),
    .phase       (phase),
    .weight      (weight)
  );

  // multipliers, product p = 3 * phase + m (beam p / 2, antenna p % 2)
  logic signed [28:0] product_re [3];
  logic signed [28:0] product_im [3];

  for (genvar m = 0; m < 3; m++) begin : g_multiplier
    localparam logic ODD = 1'(m % 2);

    logic [31:0] sample;
    logic        antenna1;

    assign antenna1 = phase[1] ^ ODD;

    always_ff @(posedge core_clk) begin
      if (|phase) begin
        sample <= antenna1 ? word_data[63:32] : word_data[31:0];
      end
    end

    cmul u_cmul (
      .clk  (core_clk),
      .x_re (sample[15:0]),
      .x_im (sample[31:16]),
      .w_re (weight[m][11:0]),
      .w_im (weight[m][23:12]),
      .p_re (product_re[m]),
      .p_im (product_im[m])
    );
  end

  // products of the first two phases held for the sum
  logic signed [28:0] term_re [PRODUCTS];
  logic signed [28:0] term_im [PRODUCTS];

  for (genvar p = 0; p < PRODUCTS; p++) begin : g_term
    if (p < 6) begin : g_held
      always_ff @(posedge core_clk) begin
        if (track[4 + p / 3][0]) begin
          term_re[p] <= product_re[p % 3];
          term_im[p] <= product_im[p % 3];
        end
      end
    end else begin : g_direct
      assign term_re[p] = product_re[p % 3];
      assign term_im[p] = product_im[p % 3];
    end
  end

  // beam sums and output
  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    lane_beam u_beam (
      .clk          (core_clk),
      .round_enable (track[7][0]),
      .antenna0_re  (term_re[2 * b]),
      .antenna0_im  (term_im[2 * b]),
      .antenna1_re  (term_re[2 * b + 1]),
      .antenna1_im  (term_im[2 * b + 1]),
      .beam         (beam_data[32 * b +: 32])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      beam_valid <= 1'b0;
      beam_first <= 1'b0;
      beam_last <= 1'b0;
      beam_slot <= 1'b0;
    end else begin
      beam_valid <= track[7][0];
      beam_first <= track[7][1];
      beam_last <= track[7][2];
      beam_slot <= track[7][3];
    end
  end

endmodule

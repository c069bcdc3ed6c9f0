// Sketch against its copy whose row 1 ends its turnover one bucket early

// The banks are outside the cone of the decode start, so they are left free
(* blackbox *)
module hcd_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wd,
  output logic [255:0] rd
);
endmodule

module row_turnover_end_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [2:0]   tap_count,
  input  logic         marker,
  input  logic [23:0]  tap_key [3],
  input  logic [15:0]  threshold,
  input  logic [15:0]  epoch_number,
  input  logic         rpt_space
);

  logic        decode_start [2];
  logic [2:0]  tap_marker;

  hcd_sketch #(
    .PEEL_DEPTH (32)
  ) u_original (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .tap_count       (tap_count),
    .tap_marker      (tap_marker),
    .tap_key         (tap_key),
    .threshold       (threshold),
    .epoch_number    (epoch_number),
    .init_busy       (),
    .decode_busy     (),
    .clear_busy      (),
    .reports_enabled (),
    .acc_index       (),
    .rpt_push        (),
    .rpt_word        (),
    .rpt_space       (rpt_space),
    .decode_done     (),
    .decode_cycles   (),
    .decode_peels    (),
    .decode_reports  (),
    .budget_stop     (),
    .alias_seen      ()
  );

  hcd_sketch_turnover #(
    .PEEL_DEPTH (32)
  ) u_mutant (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .tap_count       (tap_count),
    .tap_marker      (tap_marker),
    .tap_key         (tap_key),
    .threshold       (threshold),
    .epoch_number    (epoch_number),
    .init_busy       (),
    .decode_busy     (),
    .clear_busy      (),
    .reports_enabled (),
    .acc_index       (),
    .rpt_push        (),
    .rpt_word        (),
    .rpt_space       (rpt_space),
    .decode_done     (),
    .decode_cycles   (),
    .decode_peels    (),
    .decode_reports  (),
    .budget_stop     (),
    .alias_seen      ()
  );

  // Taps. Rows 1 and 2 see the marker one and two cycles after row 0, since
  // they tap stages 2 and 3, which reset with the sketch. A marker comes once
  // an epoch, at least 16,384 cycles apart, while a turnover takes 514
  // cycles, so none arrives while a turnover runs.
  logic [1:0] marker_delayed;
  logic [2:0] turnover_busy;

  assign turnover_busy[0] = u_original.u_row0.turnover_pending || u_original.u_row0.turnover_active;
  assign turnover_busy[1] = u_original.u_row1.turnover_pending || u_original.u_row1.turnover_active;
  assign turnover_busy[2] = u_original.u_row2.turnover_pending || u_original.u_row2.turnover_active;

  assign tap_marker[0] = marker && turnover_busy == 3'b000;
  assign tap_marker[2:1] = marker_delayed;

  always_ff @(posedge clk) begin
    marker_delayed <= rst ? 2'b00 : tap_marker[1:0];
  end

  // The changed flag is read only into turnover_seen, and turnover_seen only
  // into the decode start, so equal starts leave the two sketches equal.
  assign decode_start[0] = u_original.decode_start;
  assign decode_start[1] = u_mutant.decode_start;

  always_comb begin
    assert (decode_start[0] == decode_start[1]);
  end

endmodule

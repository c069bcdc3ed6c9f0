// Decode start rule of the sketch, with the rows cut out

// Row r gives free outputs, so its turnover_done may come in any cycle.
module hcd_row #(
  parameter int ROW = 0,
  parameter int PEEL_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        tap_count,
  input  logic        tap_marker,
  input  logic [23:0] tap_key,
  output logic        init_busy,
  output logic        turnover_done,
  input  logic        decode_active,
  input  logic        clear_start,
  output logic        clear_busy,
  output logic        decode_idle,
  output logic        subtract_idle,
  output logic [1:0]  acc_index,
  input  logic [15:0] threshold,
  input  logic        report_enable,
  output logic        candidate_valid,
  output logic [23:0] candidate_key,
  output logic [15:0] candidate_count,
  output logic        candidate_report,
  input  logic        candidate_accept,
  output logic        queue_ready,
  input  logic        broadcast_valid,
  input  logic [23:0] broadcast_key,
  input  logic [15:0] broadcast_count,
  input  logic        broadcast_own,
  output logic        alias_found
);

  assign {init_busy, turnover_done, clear_busy, decode_idle, subtract_idle, acc_index,
          candidate_valid, candidate_key, candidate_count, candidate_report, queue_ready,
          alias_found} = decode_start_rule_miter.row_outputs[ROW];

endmodule

module decode_start_rule_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  tap_count,
  input  logic [2:0]  tap_marker,
  input  logic [23:0] tap_key [3],
  input  logic [15:0] threshold,
  input  logic [15:0] epoch_number,
  input  logic        rpt_space,
  input  logic [50:0] row_outputs [3]
);

  logic [56:0] outputs;
  logic        rpt_push;
  logic [47:0] rpt_word;

`ifdef MUTANT
  hcd_sketch_seen #(
`else
  hcd_sketch #(
`endif
    .PEEL_DEPTH (32)
  ) u_sketch (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .tap_count       (tap_count),
    .tap_marker      (tap_marker),
    .tap_key         (tap_key),
    .threshold       (threshold),
    .epoch_number    (epoch_number),
    .init_busy       (outputs[0]),
    .decode_busy     (outputs[1]),
    .clear_busy      (outputs[2]),
    .reports_enabled (outputs[3]),
    .acc_index       (outputs[5:4]),
    .rpt_push        (rpt_push),
    .rpt_word        (rpt_word),
    .rpt_space       (rpt_space),
    .decode_done     (outputs[6]),
    .decode_cycles   (outputs[22:7]),
    .decode_peels    (outputs[38:23]),
    .decode_reports  (outputs[54:39]),
    .budget_stop     (outputs[55]),
    .alias_seen      (outputs[56])
  );

  // Reference: a decode starts in the cycle after the last of the three rows
  // has reported its turnover done since the last start or reset.
  logic [2:0] done_seen;
  logic       start_expected;
  logic       busy_before;
  logic       start_before;

  assign start_expected = &done_seen;

  always_ff @(posedge clk) begin
    if (rst || start_expected) begin
      done_seen <= 3'b000;
    end else begin
      done_seen <= done_seen | {row_outputs[2][49], row_outputs[1][49], row_outputs[0][49]};
    end
    busy_before <= outputs[1];
    start_before <= start_expected;
  end

  // decode_busy rises only in the cycle after a start
  always_comb begin
    assert (u_sketch.decode_start == start_expected);
    assert (!outputs[1] || busy_before || start_before);
  end

endmodule

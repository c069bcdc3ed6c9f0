// Sketch against its copy whose epoch tag loads in every cycle but the decode start

// Row r gives the same free outputs in both sketches. The miter checks that
// the rows' inputs agree in every cycle, so real rows would give the same
// outputs too.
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
  output logic        alias_found
);

  logic [59:0] inputs;

  assign inputs = {decode_active, clear_start, threshold, report_enable, candidate_accept,
                   broadcast_valid, broadcast_key, broadcast_count};

  assign {init_busy, turnover_done, clear_busy, decode_idle, subtract_idle, acc_index,
          candidate_valid, candidate_key, candidate_count, candidate_report, queue_ready,
          alias_found} = epoch_tag_load_miter.row_outputs[ROW];

endmodule

module epoch_tag_load_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  tap_count,
  input  logic [2:0]  tap_marker,
  input  logic [23:0] tap_key [3],
  input  logic [15:0] threshold,
  input  logic [15:0] epoch_request,
  input  logic        rpt_space,
  input  logic [50:0] row_outputs [3]
);

  logic        scan_en;
  logic [15:0] epoch_number;

  // sketch outputs, packed per copy
  logic [56:0] outputs [2];
  logic        rpt_push [2];
  logic [47:0] rpt_word [2];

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
    .init_busy       (outputs[0][0]),
    .decode_busy     (outputs[0][1]),
    .clear_busy      (outputs[0][2]),
    .reports_enabled (outputs[0][3]),
    .acc_index       (outputs[0][5:4]),
    .rpt_push        (rpt_push[0]),
    .rpt_word        (rpt_word[0]),
    .rpt_space       (rpt_space),
    .decode_done     (outputs[0][6]),
    .decode_cycles   (outputs[0][22:7]),
    .decode_peels    (outputs[0][38:23]),
    .decode_reports  (outputs[0][54:39]),
    .budget_stop     (outputs[0][55]),
    .alias_seen      (outputs[0][56])
  );


  hcd_sketch_tag #(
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
    .init_busy       (outputs[1][0]),
    .decode_busy     (outputs[1][1]),
    .clear_busy      (outputs[1][2]),
    .reports_enabled (outputs[1][3]),
    .acc_index       (outputs[1][5:4]),
    .rpt_push        (rpt_push[1]),
    .rpt_word        (rpt_word[1]),
    .rpt_space       (rpt_space),
    .decode_done     (outputs[1][6]),
    .decode_cycles   (outputs[1][22:7]),
    .decode_peels    (outputs[1][38:23]),
    .decode_reports  (outputs[1][54:39]),
    .budget_stop     (outputs[1][55]),
    .alias_seen      (outputs[1][56])
  );

  // Scan is held off, as in func. EPOCH_COUNT steps only at an epoch
  // boundary. A decode starts after the turnover of all three rows, at least
  // 512 cycles after the boundary, and its passes end before the next one, so
  // EPOCH_COUNT holds from the cycle before the start to the end of the
  // decode. The miter forms it from a free request under this rule.
  logic [15:0] epoch_before;

  assign scan_en = 1'b0;
  assign epoch_number = u_original.decode_start || u_original.decode_active ? epoch_before : epoch_request;

  always_ff @(posedge clk) begin
    epoch_before <= epoch_number;
  end

  // The rows' inputs and the sketch's outputs. rpt_word is compared only with
  // rpt_push, since the report FIFO shows no other word (report_fifo_word).
  logic rows_agree;

  assign rows_agree = u_original.u_row0.inputs == u_mutant.u_row0.inputs &&
                      u_original.u_row1.inputs == u_mutant.u_row1.inputs &&
                      u_original.u_row2.inputs == u_mutant.u_row2.inputs;

  // Helper invariant, proved with the rest. Outside a decode start the
  // changed tag follows EPOCH_COUNT, so it equals the held tag in a decode.
  logic clocked;
  logic start_before;
  logic tag_agrees;

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
    start_before <= u_original.decode_start;
  end

  assign tag_agrees = (!clocked || start_before || u_mutant.epoch_tag == epoch_before[7:0] - 8'd1) &&
                      (!u_original.decode_active || u_original.epoch_tag == u_mutant.epoch_tag);

  always_comb begin
    assert (tag_agrees && rows_agree && outputs[0] == outputs[1] && rpt_push[0] == rpt_push[1] &&
            (!rpt_push[0] || rpt_word[0] == rpt_word[1]));
  end

endmodule

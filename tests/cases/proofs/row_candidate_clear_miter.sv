// Row 2 against its copy whose candidate read stages are never cleared

// Bank k reads the same free data in both rows
module hcd_sram #(
  parameter int ID = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wd,
  output logic [255:0] rd
);

  assign rd = row_candidate_clear_miter.read_data[ID];

endmodule

module row_candidate_clear_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         tap_count,
  input  logic         tap_marker,
  input  logic [23:0]  tap_key,
  input  logic         decode_request,
  input  logic         clear_start,
  input  logic [15:0]  threshold,
  input  logic         report_enable,
  input  logic         candidate_accept,
  input  logic         broadcast_valid,
  input  logic [23:0]  broadcast_key,
  input  logic [15:0]  broadcast_count,
  input  logic [255:0] read_data [3],
  input  logic         candidate_request
);

  logic decode_active;

  hcd_row #(
    .ROW        (2),
    .PEEL_DEPTH (32)
  ) u_original (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .tap_count        (tap_count),
    .tap_marker       (tap_marker),
    .tap_key          (tap_key),
    .init_busy        (),
    .turnover_done    (),
    .decode_active    (decode_active),
    .clear_start      (clear_start),
    .clear_busy       (),
    .decode_idle      (),
    .subtract_idle    (),
    .acc_index        (),
    .threshold        (threshold),
    .report_enable    (report_enable),
    .candidate_valid  (),
    .candidate_key    (),
    .candidate_count  (),
    .candidate_report (),
    .candidate_accept (candidate_accept),
    .queue_ready      (),
    .broadcast_valid  (broadcast_valid),
    .broadcast_key    (broadcast_key),
    .broadcast_count  (broadcast_count),
    .alias_found      ()
  );

  hcd_row_candidate #(
    .ROW        (2),
    .PEEL_DEPTH (32)
  ) u_mutant (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .tap_count        (tap_count),
    .tap_marker       (tap_marker),
    .tap_key          (tap_key),
    .init_busy        (),
    .turnover_done    (),
    .decode_active    (decode_active),
    .clear_start      (clear_start),
    .clear_busy       (),
    .decode_idle      (),
    .subtract_idle    (),
    .acc_index        (),
    .threshold        (threshold),
    .report_enable    (report_enable),
    .candidate_valid  (),
    .candidate_key    (),
    .candidate_count  (),
    .candidate_report (),
    .candidate_accept (candidate_accept),
    .queue_ready      (),
    .broadcast_valid  (broadcast_valid),
    .broadcast_key    (broadcast_key),
    .broadcast_count  (broadcast_count),
    .alias_found      ()
  );

  defparam u_original.u_bank1.u_sram.ID = 1;
  defparam u_original.u_bank2.u_sram.ID = 2;
  defparam u_mutant.u_bank1.u_sram.ID = 1;
  defparam u_mutant.u_bank2.u_sram.ID = 2;

  // decode_active is a flop of the sketch with a synchronous reset, so it is
  // low in the cycle after a reset. After a decode the clear pass follows,
  // and the next decode starts only after the next boundary's turnover, so
  // decode_active never rises in the cycle after it fell. The miter forms it
  // from a free request under these two rules.
  logic [1:0] active_before;
  logic       reset_before;

  assign decode_active = decode_request && !reset_before && active_before != 2'b10;

  always_ff @(posedge clk) begin
    active_before <= {active_before[0], decode_active};
    reset_before <= rst;
  end

  // The script drives candidate_present of both rows from this signal. Every
  // other term of it is row state that the two rows share as long as purity
  // stage 1 agrees, which the assertion below covers.
  (* keep *) logic candidate_shared;

  assign candidate_shared = decode_active && candidate_request;

  // The candidate read stages are read only by purity stage 1
  always_comb begin
    assert (u_original.u_purity.stage1_valid == u_mutant.u_purity.stage1_valid &&
            u_original.u_purity.alias_found == u_mutant.u_purity.alias_found);
  end

endmodule

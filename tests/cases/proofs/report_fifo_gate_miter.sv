// Report FIFO against its copy with one entry's clock gate blind to reset

module report_fifo_gate_miter #(
  parameter int GATE_ENTRY = 7
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [47:0] push_data,
  input  logic        rpt_ready
);

  logic        space [2];
  logic        rpt_valid [2];
  logic [47:0] rpt_data [2];

  hcd_report_fifo u_original (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .space     (space[0]),
    .rpt_valid (rpt_valid[0]),
    .rpt_data  (rpt_data[0]),
    .rpt_ready (rpt_ready)
  );

  hcd_report_fifo_gate #(
    .GATE_ENTRY (GATE_ENTRY)
  ) u_mutant (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .space     (space[1]),
    .rpt_valid (rpt_valid[1]),
    .rpt_data  (rpt_data[1]),
    .rpt_ready (rpt_ready)
  );

  // Scan is held off, as the sign-off configuration holds scan_en for the RTL
  always_comb begin
    assume (!scan_en);
  end

`ifdef INTERFACE
  // Helper invariants, proved with the rest: the pointers agree, and so do
  // the entries between the read and write pointers
  logic [3:0]  distance [16];
  logic [15:0] held;
  logic        entries_agree;

  always_comb begin
    entries_agree = 1'b1;
    for (int e = 0; e < 16; e++) begin
      distance[e] = 4'(e) - u_original.read_pointer;
      held[e] = {1'b0, distance[e]} < u_original.fill;
      if (held[e])
        entries_agree &= u_original.entries[e] == u_mutant.entries[e];
    end
  end

  // The report port as a receiver may sample it, since rpt_data is undefined
  // while rpt_valid is low
  always_comb begin
    assert (entries_agree && u_original.fill <= 5'd16 &&
            u_original.write_pointer == u_original.read_pointer + 4'(u_original.fill) &&
            u_original.fill == u_mutant.fill &&
            u_original.read_pointer == u_mutant.read_pointer &&
            u_original.write_pointer == u_mutant.write_pointer &&
            space[0] == space[1] && rpt_valid[0] == rpt_valid[1] &&
            (!rpt_valid[0] || rpt_data[0] == rpt_data[1]));
  end
`else
  // Every output in every cycle
  always_comb begin
    assert (space[0] == space[1]);
    assert (rpt_valid[0] == rpt_valid[1]);
    assert (rpt_data[0] == rpt_data[1]);
  end
`endif

endmodule

// Report FIFO against itself, with push data that differs in cycles without a push

module report_fifo_word_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [47:0] push_data,
  input  logic [47:0] other_data,
  input  logic        rpt_ready
);

  logic        space [2];
  logic        rpt_valid [2];
  logic [47:0] rpt_data [2];
  logic [47:0] second_data;

  // The second copy sees other data whenever nothing is pushed
  assign second_data = push ? push_data : other_data;

  hcd_report_fifo u_first (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .push      (push),
    .push_data (push_data),
    .space     (space[0]),
    .rpt_valid (rpt_valid[0]),
    .rpt_data  (rpt_data[0]),
    .rpt_ready (rpt_ready)
  );

  hcd_report_fifo u_second (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .push      (push),
    .push_data (second_data),
    .space     (space[1]),
    .rpt_valid (rpt_valid[1]),
    .rpt_data  (rpt_data[1]),
    .rpt_ready (rpt_ready)
  );

  // Helper invariants, proved with the rest: the pointers agree, and so do
  // the entries between the read and write pointers
  logic [3:0]  distance [16];
  logic [15:0] held;
  logic        entries_agree;

  always_comb begin
    entries_agree = 1'b1;
    for (int e = 0; e < 16; e++) begin
      distance[e] = 4'(e) - u_first.read_pointer;
      held[e] = {1'b0, distance[e]} < u_first.fill;
      if (held[e])
        entries_agree &= u_first.entries[e] == u_second.entries[e];
    end
  end

  // The report port as a receiver may sample it, since rpt_data is undefined
  // while rpt_valid is low
  always_comb begin
    assert (entries_agree && u_first.fill <= 5'd16 &&
            u_first.write_pointer == u_first.read_pointer + 4'(u_first.fill) &&
            u_first.fill == u_second.fill &&
            u_first.read_pointer == u_second.read_pointer &&
            u_first.write_pointer == u_second.write_pointer &&
            space[0] == space[1] && rpt_valid[0] == rpt_valid[1] &&
            (!rpt_valid[0] || rpt_data[0] == rpt_data[1]));
  end

endmodule

// Peel queue against its copy with one entry's clock gate blind to reset

// Read by the Verilog front end, for its global clock
(* blackbox *)
module clock_toggle (
  input logic clk
);
endmodule

module peel_queue_gate_miter #(
  parameter int DEPTH = 32,
  parameter int GATE_ENTRY = 9
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        push,
  input  logic [23:0] push_key,
  input  logic [15:0] push_count,
  input  logic [7:0]  push_index,
  input  logic        reserve,
  input  logic        pop,
  input  logic [23:0] probe_key
);

  logic        empty [2];
  logic        ready [2];
  logic [47:0] head [2];
  logic        probe_hit [2];

  hcd_peel_queue #(
    .DEPTH (DEPTH)
  ) u_original (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .flush      (flush),
    .push       (push),
    .push_key   (push_key),
    .push_count (push_count),
    .push_index (push_index),
    .reserve    (reserve),
    .pop        (pop),
    .empty      (empty[0]),
    .ready      (ready[0]),
    .head_key   (head[0][23:0]),
    .head_count (head[0][39:24]),
    .head_index (head[0][47:40]),
    .probe_key  (probe_key),
    .probe_hit  (probe_hit[0])
  );

  hcd_peel_queue_gate #(
    .DEPTH      (DEPTH),
    .GATE_ENTRY (GATE_ENTRY)
  ) u_mutant (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .flush      (flush),
    .push       (push),
    .push_key   (push_key),
    .push_count (push_count),
    .push_index (push_index),
    .reserve    (reserve),
    .pop        (pop),
    .empty      (empty[1]),
    .ready      (ready[1]),
    .head_key   (head[1][23:0]),
    .head_count (head[1][39:24]),
    .head_index (head[1][47:40]),
    .probe_key  (probe_key),
    .probe_hit  (probe_hit[1])
  );

  // The clock changes at every solver step. The inputs still change in both
  // phases, so no behavior is lost, and the induction need not cover a
  // stopped clock.
  clock_toggle u_clock (
    .clk (clk)
  );

  // The row pops only while the queue holds an entry (peel_present)
  always_comb begin
    assume (!pop || !empty[0]);
  end

  // Helper invariants, proved with the rest. The entry behind the changed
  // gate can differ only until its first push after a reset, and until then
  // neither pointer has passed it, so the head reaches it only empty.
  logic pushed;

  always_ff @(posedge clk) begin
    if (rst) begin
      pushed <= 1'b0;
    end else if (push && u_original.tail == GATE_ENTRY) begin
      pushed <= 1'b1;
    end
  end

  logic agree;

  always_comb begin
    agree = u_original.head == u_mutant.head &&
            u_original.tail == u_mutant.tail &&
            u_original.level == u_mutant.level &&
            u_original.occupied == u_mutant.occupied;
    for (int i = 0; i < DEPTH; i++)
      if (i != GATE_ENTRY || pushed)
        agree &= u_original.entry_key[i] == u_mutant.entry_key[i] &&
                 u_original.entry_count[i] == u_mutant.entry_count[i] &&
                 u_original.entry_index[i] == u_mutant.entry_index[i];
    if (!pushed)
      agree &= u_original.head <= u_original.tail &&
               u_original.tail <= GATE_ENTRY &&
               u_original.level == u_original.tail - u_original.head &&
               !u_original.occupied[GATE_ENTRY];
  end

  // The row reads the head only while the queue holds an entry. One
  // assertion holds the ports and the invariant, so that the engine takes
  // them as one property.
  always_comb begin
    assert (agree && empty[0] == empty[1] && ready[0] == ready[1] &&
            probe_hit[0] == probe_hit[1] && (empty[0] || head[0] == head[1]));
  end

endmodule

// Cycle counts at one bank's SRAM pins, bound to every hcd_sram for power work

module bank_activity #(
  parameter int EPOCH_CYCLES = 16384,
  parameter int SLOTS = 16
) (
  input logic         clk,
  input logic         scan_en,
  input logic         ce,
  input logic         we,
  input logic [7:0]   addr,
  input logic [255:0] wd,
  input logic [255:0] rd
);

  // Counts are kept per epoch. Slot 0 holds the cycles before epoch 0 (reset and the init pass),
  // slot e + 1 those of epoch e, and the last slot anything later.

  typedef struct {
    longint cycles;
    longint ce_high;
    longint we_high;
    longint writes;
    longint ce_toggles;
    longint we_toggles;
    longint addr_toggles;
    longint wd_toggles;
    longint rd_toggles;
    longint quiet_cycles;
    longint quiet_wd_toggles;
    longint quiet_toggling;
    longint quiet_ce_cycles;
    longint quiet_ce_wd_toggles;
  } counts_t;

  counts_t counts [SLOTS];

  logic         ce_pin;
  logic         we_pin;
  logic         ce_last;
  logic         we_last;
  logic [7:0]   addr_last;
  logic [255:0] wd_last;
  logic [255:0] rd_last;
  logic         started;
  longint       cycle;
  longint       write_run;
  longint       epoch_start;

  assign ce_pin = ce & ~scan_en;
  assign we_pin = we;

  initial begin
    started = 1'b0;
    cycle = 0;
    write_run = 0;
    epoch_start = -1;
    for (int slot = 0; slot < SLOTS; slot++)
      counts[slot] = '{default: 0};
  end

  // Epoch 0 starts in the cycle after the init pass, the first run of 256 writes. The workload
  // keeps EPOCH_LEN at its reset value, so every later epoch starts EPOCH_CYCLES after that.
  // Rows change epoch up to three cycles later, as the marker reaches their taps.
  function automatic int slot_of(longint at);
    longint epoch;
    if (epoch_start < 0 || at < epoch_start)
      return 0;
    epoch = (at - epoch_start) / EPOCH_CYCLES;
    return epoch + 1 < SLOTS ? int'(epoch) + 1 : SLOTS - 1;
  endfunction

  // Values seen at an edge are those of the cycle that the edge ends
  always @(posedge clk) begin
    int     slot;
    int     wd_changed;
    logic   write;

    cycle++;
    write = ce_pin && we_pin;
    if (write) begin
      write_run++;
    end else begin
      if (epoch_start < 0 && write_run >= 256)
        epoch_start = cycle;
      write_run = 0;
    end
    slot = slot_of(cycle);
    wd_changed = started ? $countones(wd ^ wd_last) : 0;

    counts[slot].cycles++;
    counts[slot].ce_high += longint'(ce_pin);
    counts[slot].we_high += longint'(we_pin);
    counts[slot].writes += longint'(write);
    if (started) begin
      counts[slot].ce_toggles += longint'(ce_pin != ce_last);
      counts[slot].we_toggles += longint'(we_pin != we_last);
      counts[slot].addr_toggles += $countones(addr ^ addr_last);
      counts[slot].wd_toggles += wd_changed;
      counts[slot].rd_toggles += $countones(rd ^ rd_last);
    end
    if (!write) begin
      counts[slot].quiet_cycles++;
      counts[slot].quiet_wd_toggles += wd_changed;
      counts[slot].quiet_toggling += longint'(wd_changed != 0);
      if (ce_pin) begin
        counts[slot].quiet_ce_cycles++;
        counts[slot].quiet_ce_wd_toggles += wd_changed;
      end
    end

    ce_last = ce_pin;
    we_last = we_pin;
    addr_last = addr;
    wd_last = wd;
    rd_last = rd;
    started = 1'b1;
  end

  final begin
    for (int slot = 0; slot < SLOTS; slot++)
      if (counts[slot].cycles != 0)
        $display("BANK_ACTIVITY %m slot %0d cycles %0d ce_high %0d we_high %0d writes %0d ce_toggles %0d we_toggles %0d addr_toggles %0d wd_toggles %0d rd_toggles %0d quiet_cycles %0d quiet_wd_toggles %0d quiet_toggling %0d quiet_ce_cycles %0d quiet_ce_wd_toggles %0d epoch_start %0d",
                 slot, counts[slot].cycles, counts[slot].ce_high, counts[slot].we_high, counts[slot].writes,
                 counts[slot].ce_toggles, counts[slot].we_toggles, counts[slot].addr_toggles,
                 counts[slot].wd_toggles, counts[slot].rd_toggles, counts[slot].quiet_cycles,
                 counts[slot].quiet_wd_toggles, counts[slot].quiet_toggling, counts[slot].quiet_ce_cycles,
                 counts[slot].quiet_ce_wd_toggles, epoch_start);
  end

endmodule

bind hcd_sram bank_activity u_bank_activity (.*);

// Bank against its copy whose turnover flag is read inverted

// The SRAM is cut out. Both banks get the same read data, and the miter
// checks that their SRAM pins agree wherever the SRAM uses them, so the two
// arrays hold the same words and really do return the same data.
module hcd_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wd,
  output logic [255:0] rd
);

  assign rd = bank_turnover_flag_miter.read_data;

endmodule

module bank_turnover_flag_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cmd_read,
  input  logic         cmd_add,
  input  logic         cmd_subtract,
  input  logic         cmd_turnover,
  input  logic         cmd_zero,
  input  logic [7:0]   cmd_addr,
  input  logic [23:0]  cmd_key,
  input  logic [15:0]  cmd_count,
  input  logic [255:0] forecast,
  input  logic [255:0] read_data
);

  logic [255:0] rd [2];

  hcd_bank u_original (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cmd_read     (cmd_read),
    .cmd_add      (cmd_add),
    .cmd_subtract (cmd_subtract),
    .cmd_turnover (cmd_turnover),
    .cmd_zero     (cmd_zero),
    .cmd_addr     (cmd_addr),
    .cmd_key      (cmd_key),
    .cmd_count    (cmd_count),
    .forecast     (forecast),
    .rd           (rd[0])
  );

  hcd_bank_flag u_mutant (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cmd_read     (cmd_read),
    .cmd_add      (cmd_add),
    .cmd_subtract (cmd_subtract),
    .cmd_turnover (cmd_turnover),
    .cmd_zero     (cmd_zero),
    .cmd_addr     (cmd_addr),
    .cmd_key      (cmd_key),
    .cmd_count    (cmd_count),
    .forecast     (forecast),
    .rd           (rd[1])
  );

  // SRAM pins, as the macro sees them behind the scan gate of the wrapper
  logic enable [2];

  assign enable[0] = u_original.u_sram.ce && !scan_en;
  assign enable[1] = u_mutant.u_sram.ce && !scan_en;

  always_comb begin
    assert (enable[0] == enable[1]);
    if (enable[0]) begin
      assert (u_original.u_sram.we == u_mutant.u_sram.we);
      assert (u_original.u_sram.addr == u_mutant.u_sram.addr);
      if (u_original.u_sram.we)
        assert (u_original.u_sram.wd == u_mutant.u_sram.wd);
    end
  end

endmodule

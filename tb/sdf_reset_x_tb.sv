// ======================================================================
// sdf_reset_x_tb.sv  Four-state reset bench of sdf_top
// ======================================================================

`timescale 1ps/1ps

module sdf_reset_x_tb;

  // ----------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------
  localparam int CLK_HALF       = 500;
  localparam int HCLK_HALF      = 1250;
  localparam int HCLK_OFFSET    = 370;
  localparam int RESET_EDGES    = 4;
  localparam int REPORT_LIMIT   = 5;
  localparam int WAIT_LIMIT     = 32;
  localparam int SIGNALS        = 8;
  localparam int STATUS_TRIGGER = 1;
  localparam int STATUS_READY   = 2;

  // The 10 ns minimum low time plus 130 ps, which puts the release between
  // edges of both clocks
  localparam int RESET_LOW      = 10130;

  // Signal index, and which ones must never be unknown
  localparam int SIG_CAND_VALID = 0;
  localparam int SIG_CAND_LAST  = 1;
  localparam int SIG_TOWER_OUT  = 2;
  localparam int SIG_HREADYOUT  = 3;
  localparam int SIG_HRESP      = 4;
  localparam int SIG_HRDATA     = 5;
  localparam int SIG_CAND_DATA  = 6;
  localparam int SIG_SCAN_OUT   = 7;

  localparam logic [SIGNALS-1:0] REQUIRED = 8'b0011_1111;

  // ----------------------------------------------------------------------
  // Ports of the block
  // ----------------------------------------------------------------------
  logic [1:0]   cs_valid [6];
  logic         cs_start [6];
  logic         cs_end   [6];
  logic [47:0]  cs_word0 [6];
  logic [47:0]  cs_word1 [6];

  logic [287:0] tower_in;
  logic [287:0] tower_out;
  logic         cand_valid;
  logic         cand_last;
  logic [63:0]  cand_data;

  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  sdf_top dut (
    .cs0_valid (cs_valid[0]),
    .cs0_start (cs_start[0]),
    .cs0_end   (cs_end[0]),
    .cs0_word0 (cs_word0[0]),
    .cs0_word1 (cs_word1[0]),
    .cs1_valid (cs_valid[1]),
    .cs1_start (cs_start[1]),
    .cs1_end   (cs_end[1]),
    .cs1_word0 (cs_word0[1]),
    .cs1_word1 (cs_word1[1]),
    .cs2_valid (cs_valid[2]),
    .cs2_start (cs_start[2]),
    .cs2_end   (cs_end[2]),
    .cs2_word0 (cs_word0[2]),
    .cs2_word1 (cs_word1[2]),
    .cs3_valid (cs_valid[3]),
    .cs3_start (cs_start[3]),
    .cs3_end   (cs_end[3]),
    .cs3_word0 (cs_word0[3]),
    .cs3_word1 (cs_word1[3]),
    .cs4_valid (cs_valid[4]),
    .cs4_start (cs_start[4]),
    .cs4_end   (cs_end[4]),
    .cs4_word0 (cs_word0[4]),
    .cs4_word1 (cs_word1[4]),
    .cs5_valid (cs_valid[5]),
    .cs5_start (cs_start[5]),
    .cs5_end   (cs_end[5]),
    .cs5_word0 (cs_word0[5]),
    .cs5_word1 (cs_word1[5]),
    .tower_in  (tower_in),
    .tower_out (tower_out),
    .cand_valid(cand_valid),
    .cand_last (cand_last),
    .cand_data (cand_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = !clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET);
    forever #(HCLK_HALF) hclk = !hclk;
  end

  // ----------------------------------------------------------------------
  // Input drive
  // ----------------------------------------------------------------------
  task automatic drive_inputs(input bit unknown);
    for (int k = 0; k < 6; k++) begin
      cs_valid[k] = unknown ? 'x : '0;
      cs_start[k] = unknown ? 'x : '0;
      cs_end[k]   = unknown ? 'x : '0;
      cs_word0[k] = unknown ? 'x : '0;
      cs_word1[k] = unknown ? 'x : '0;
    end
    tower_in = unknown ? 'x : '0;
    hsel     = unknown ? 'x : '0;
    haddr    = unknown ? 'x : '0;
    htrans   = unknown ? 'x : '0;
    hwrite   = unknown ? 'x : '0;
    hsize    = unknown ? 'x : 3'd2;
    hwdata   = unknown ? 'x : '0;
    hready   = unknown ? 'x : 1'b1;
    scan_in  = unknown ? 'x : '0;
  endtask

  // ----------------------------------------------------------------------
  // Flop census
  // ----------------------------------------------------------------------
  // The cell models of the gate-level runs count themselves on this event
  // and write the path of every register cell whose state is unknown.
  event   census;
  integer census_file;
  integer census_flops;
  integer census_flops_unknown;
  integer census_latches;
  integer census_latches_unknown;

  task automatic take_census(input string label);
    census_flops           = 0;
    census_flops_unknown   = 0;
    census_latches         = 0;
    census_latches_unknown = 0;
    if (census_file != 0) begin
      $fdisplay(census_file, "# %0s", label);
    end
    -> census;
    #1;
    $display("reset_x: census %0s flops %0d unknown %0d latches %0d unknown %0d",
             label, census_flops, census_flops_unknown, census_latches, census_latches_unknown);
  endtask

  // ----------------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------------
  integer cycles;
  integer unknown_cycles [SIGNALS];
  integer sampled_cycles [SIGNALS];
  integer first_unknown  [SIGNALS];
  bit     checking;
  integer clk_cycle;
  integer hclk_cycle;

  function automatic string signal_name(input int index);
    case (index)
      SIG_CAND_VALID: return "cand_valid";
      SIG_CAND_LAST:  return "cand_last";
      SIG_TOWER_OUT:  return "tower_out";
      SIG_HREADYOUT:  return "hreadyout";
      SIG_HRESP:      return "hresp";
      SIG_HRDATA:     return "hrdata";
      SIG_CAND_DATA:  return "cand_data";
      default:        return "scan_out";
    endcase
  endfunction

  task automatic sample(input int index, input bit unknown, input int cycle);
    sampled_cycles[index] = sampled_cycles[index] + 1;
    if (unknown) begin
      unknown_cycles[index] = unknown_cycles[index] + 1;
      if (first_unknown[index] < 0) begin
        first_unknown[index] = cycle;
      end
      if (unknown_cycles[index] <= REPORT_LIMIT) begin
        $display("reset_x: unknown %0s in cycle %0d after release", signal_name(index), cycle);
      end
    end
  endtask

  // Sampled at the falling edge, half a cycle after the outputs settle
  always @(negedge clk) begin
    if (checking && clk_cycle < cycles) begin
      clk_cycle = clk_cycle + 1;
      sample(SIG_CAND_VALID, (^cand_valid) === 1'bx, clk_cycle);
      sample(SIG_CAND_LAST,  (^cand_last)  === 1'bx, clk_cycle);
      sample(SIG_TOWER_OUT,  (^tower_out)  === 1'bx, clk_cycle);
      sample(SIG_CAND_DATA,  (^cand_data)  === 1'bx, clk_cycle);
      sample(SIG_SCAN_OUT,   (^scan_out)   === 1'bx, clk_cycle);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_cycle = hclk_cycle + 1;
      sample(SIG_HREADYOUT, (^hreadyout) === 1'bx, hclk_cycle);
      sample(SIG_HRESP,     (^hresp)     === 1'bx, hclk_cycle);
      sample(SIG_HRDATA,    (^hrdata)    === 1'bx, hclk_cycle);
    end
  end

  // ----------------------------------------------------------------------
  // STATUS read after the checked cycles
  // ----------------------------------------------------------------------
  // A wait state is at most a few cycles, so a stuck port ends the wait
  task automatic wait_ready;
    int waited;
    waited = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waited < WAIT_LIMIT) begin
      waited = waited + 1;
      @(posedge hclk);
    end
  endtask

  task automatic read_status(output logic [31:0] value, output logic response);
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = 12'h008;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize  = 3'd2;
    wait_ready();
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    wait_ready();
    value    = hrdata;
    response = hresp;
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  string       inputs;
  string       census_path;
  integer      reset_clk_edges;
  integer      reset_hclk_edges;
  integer      errors;
  logic [31:0] status;
  logic        status_response;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_clk_edges = reset_clk_edges + 1;
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      reset_hclk_edges = reset_hclk_edges + 1;
    end
  end

  initial begin
    if (!$value$plusargs("inputs=%s", inputs)) begin
      inputs = "idle";
    end
    if (inputs != "idle" && inputs != "x") begin
      $display("reset_x: error: +inputs=%0s is neither idle nor x", inputs);
      $finish;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end
    census_file = 0;
    if ($value$plusargs("census=%s", census_path)) begin
      census_file = $fopen(census_path, "w");
    end
    for (int index = 0; index < SIGNALS; index++) begin
      unknown_cycles[index] = 0;
      sampled_cycles[index] = 0;
      first_unknown[index]  = -1;
    end
    checking         = 1'b0;
    clk_cycle        = 0;
    hclk_cycle       = 0;
    reset_clk_edges  = 0;
    reset_hclk_edges = 0;
    errors           = 0;

    // Power-up with both resets asserted
    rst_n     = 1'b0;
    hresetn   = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    drive_inputs(inputs == "x");
    $display("reset_x: inputs %0s cycles %0d", inputs, cycles);

    // Release both at the minimum low time, off both clock grids
    #(RESET_LOW);
    take_census("release");
    rst_n   = 1'b1;
    hresetn = 1'b1;
    drive_inputs(1'b0);
    checking = 1'b1;
    $display("reset_x: reset edges clk %0d hclk %0d", reset_clk_edges, reset_hclk_edges);
    if (reset_clk_edges < RESET_EDGES || reset_hclk_edges < RESET_EDGES) begin
      $display("reset_x: error: reset shorter than %0d edges of each clock", RESET_EDGES);
      errors = errors + 1;
    end

    wait (clk_cycle == cycles);
    checking = 1'b0;
    take_census("end");

    for (int index = 0; index < SIGNALS; index++) begin
      $display("reset_x: signal %0s %0s sampled %0d unknown %0d first %0d",
               signal_name(index), REQUIRED[index] ? "required" : "information",
               sampled_cycles[index], unknown_cycles[index], first_unknown[index]);
      if (REQUIRED[index] && (unknown_cycles[index] != 0 || sampled_cycles[index] == 0)) begin
        errors = errors + 1;
      end
    end

    // The block must have left reset, finished the clear and taken its
    // commit, or a block stuck in reset would pass the checks above.
    read_status(status, status_response);
    $display("reset_x: status 0x%08h response %b", status, status_response);
    if ((^status) === 1'bx || status_response !== 1'b0
        || status[STATUS_READY] !== 1'b1 || status[STATUS_TRIGGER] !== 1'b0) begin
      $display("reset_x: error: STATUS does not show a ready block out of reset");
      errors = errors + 1;
    end

    if (census_file != 0) begin
      $fclose(census_file);
    end
    $display("reset_x: done errors %0d", errors);
    $finish;
  end

endmodule

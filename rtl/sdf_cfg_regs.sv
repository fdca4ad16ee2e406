// ======================================================================
// sdf_cfg_regs.sv  Shadow and live configuration registers
// ======================================================================

module sdf_cfg_regs
  import sdf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           cfg_valid,
  input  logic [2:0]                     cfg_addr,
  input  logic [19:0]                    cfg_data,

  output logic [THRESHOLD_BITS-1:0]      live_t_start,
  output logic [THRESHOLD_BITS-1:0]      live_t_cand,
  output logic [3:0][COORD_BITS-1:0]     live_wu,
  output logic [3:0][COORD_BITS-1:0]     live_wv,
  output logic                           committed
);

  // ----------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------
  logic        word_valid;
  logic [2:0]  word_address;
  logic [19:0] word_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid   <= 1'b0;
      word_address <= '0;
      word_data    <= '0;
    end
    else begin
      word_valid   <= cfg_valid;
      word_address <= cfg_addr;
      word_data    <= cfg_data;
    end
  end

  // ----------------------------------------------------------------------
  // Word decode
  // ----------------------------------------------------------------------
  logic [5:0] write_word;
  logic       commit;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      write_word[i] = word_valid && (word_address == 3'(i));
    end
  end

  assign commit = word_valid && (word_address == CFG_COMMIT);

  // ----------------------------------------------------------------------
  // Shadow set
  // ----------------------------------------------------------------------
  logic [5:0][19:0] shadow;

  for (genvar i = 0; i < 6; i++) begin : g_shadow
    logic        gated_clk;
    logic [19:0] value;

    sdf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_word[i] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '0;
      end
      else begin
        value <= word_data;
      end
    end

    assign shadow[i] = value;
  end

  // ----------------------------------------------------------------------
  // Live set
  // ----------------------------------------------------------------------
  logic [3:0][COORD_BITS-1:0] shadow_wu;
  logic [3:0][COORD_BITS-1:0] shadow_wv;

  for (genvar g = 0; g < 4; g++) begin : g_window
    assign shadow_wu[g] = shadow[CFG_WINDOW0 + g][COORD_BITS-1:0];
    assign shadow_wv[g] = shadow[CFG_WINDOW0 + g][2*COORD_BITS-1:COORD_BITS];
  end

  logic live_clk;

  sdf_clock_gate u_live_gate (
    .clk       (clk),
    .enable    (commit || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (live_clk)
  );

  always_ff @(posedge live_clk) begin
    if (!rst_n) begin
      live_t_start <= '0;
      live_t_cand  <= '0;
      live_wu      <= '0;
      live_wv      <= '0;
    end
    else begin
      live_t_start <= shadow[CFG_T_START][THRESHOLD_BITS-1:0];
      live_t_cand  <= shadow[CFG_T_CAND][THRESHOLD_BITS-1:0];
      live_wu      <= shadow_wu;
      live_wv      <= shadow_wv;
    end
  end

  // ----------------------------------------------------------------------
  // First commit since reset
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= 1'b0;
    end
    else if (commit) begin
      committed <= 1'b1;
    end
  end

endmodule

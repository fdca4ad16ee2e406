// ======================================================================
// sdf_status_counters.sv  Saturating status counters
// ======================================================================

module sdf_status_counters
  import sdf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,

  input  logic [STREAMS-1:0]      accept,
  input  logic [STREAMS-1:0]      frame_error,
  input  logic [STREAMS-1:0][1:0] seed_drop,
  input  logic [STREAMS-1:0][1:0] cell_drop,
  input  logic [STREAMS-1:0][1:0] queue_drop,

  output logic [4:0][15:0]        count
);

  // Counter order matches the register map: EVENTS, FRAME_ERRORS,
  // SEED_DROPS, CELL_DROPS, QUEUE_DROPS
  localparam int COUNTERS = 5;

  // ----------------------------------------------------------------------
  // Per-cycle sums
  // ----------------------------------------------------------------------
  logic [COUNTERS-1:0][3:0] sum;
  logic [COUNTERS-1:0][3:0] sum_q;
  logic                     clear_q;

  always_comb begin
    sum = '0;
    for (int c = 0; c < STREAMS; c++) begin
      sum[0] = sum[0] + 4'(accept[c]);
      sum[1] = sum[1] + 4'(frame_error[c]);
      sum[2] = sum[2] + 4'(seed_drop[c]);
      sum[3] = sum[3] + 4'(cell_drop[c]);
      sum[4] = sum[4] + 4'(queue_drop[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_q   <= '0;
      clear_q <= 1'b0;
    end else begin
      sum_q   <= sum;
      clear_q <= clear;
    end
  end

  // ----------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------
  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic [16:0] total;

    assign total = {1'b0, count[n]} + 17'(sum_q[n]);

    always_ff @(posedge clk) begin
      if (!rst_n || clear_q) begin
        count[n] <= '0;
      end else if (total[16]) begin
        count[n] <= 16'hFFFF;
      end else begin
        count[n] <= total[15:0];
      end
    end
  end

endmodule

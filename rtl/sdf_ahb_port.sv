// ======================================================================
// sdf_ahb_port.sv  AHB-Lite register port
// ======================================================================

module sdf_ahb_port
  import sdf_pkg::*;
(
  input  logic                      hclk,
  input  logic                      rst_n,
  input  logic                      trigger_reset,
  input  logic                      ready,

  input  logic                      hsel,
  input  logic [11:0]               haddr,
  input  logic [1:0]                htrans,
  input  logic                      hwrite,
  input  logic [2:0]                hsize,
  input  logic [31:0]               hwdata,
  input  logic                      hready,
  output logic                      hreadyout,
  output logic [31:0]               hrdata,
  output logic                      hresp,

  output logic [5:0][19:0]          cfg_word,
  output logic [5:0]                word_write,
  output logic                      commit_write,
  output logic                      clear_write,
  input  logic                      pending,

  output logic                      rd_request,
  output logic [2:0]                rd_request_index,
  input  logic                      rd_done,
  input  logic [15:0]               rd_data
);

  // ----------------------------------------------------------------------
  // Register map, word offsets
  // ----------------------------------------------------------------------
  localparam logic [9:0] ADDR_ID      = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_STATUS  = 10'h002;
  localparam logic [9:0] ADDR_T_START = 10'h004;
  localparam logic [9:0] ADDR_T_CAND  = 10'h005;
  localparam logic [9:0] ADDR_WINDOW0 = 10'h008;
  localparam logic [9:0] ADDR_EVENTS  = 10'h010;
  localparam logic [9:0] ADDR_LAST    = 10'h014;

  localparam logic [31:0] BLOCK_ID = 32'h5DF0_0001;

  // ----------------------------------------------------------------------
  // Address phase decode
  // ----------------------------------------------------------------------
  logic [9:0] word_addr;
  logic       sel_id;
  logic       sel_control;
  logic       sel_status;
  logic       sel_t_start;
  logic       sel_t_cand;
  logic       sel_window;
  logic       sel_counter;
  logic       mapped;
  logic       read_only;
  logic       accept;
  logic       bad;

  assign word_addr   = haddr[11:2];
  assign sel_id      = word_addr == ADDR_ID;
  assign sel_control = word_addr == ADDR_CONTROL;
  assign sel_status  = word_addr == ADDR_STATUS;
  assign sel_t_start = word_addr == ADDR_T_START;
  assign sel_t_cand  = word_addr == ADDR_T_CAND;
  assign sel_window  = word_addr[9:2] == ADDR_WINDOW0[9:2];
  assign sel_counter = (word_addr >= ADDR_EVENTS) && (word_addr <= ADDR_LAST);
  assign mapped      = sel_id || sel_control || sel_status || sel_t_start
                    || sel_t_cand || sel_window || sel_counter;
  assign read_only   = sel_id || sel_status || sel_counter;

  assign accept = hsel && hready && htrans[1] && hreadyout;
  assign bad    = (hsize != 3'd2) || (haddr[1:0] != 2'd0) || !mapped
               || (hwrite && read_only) || (sel_counter && trigger_reset);

  // ----------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------
  logic                               write_q;
  logic [4:0]                         write_addr;
  logic [THRESHOLD_BITS-1:0]          t_start;
  logic [THRESHOLD_BITS-1:0]          t_cand;
  logic [3:0][COORD_BITS-1:0]         window_u;
  logic [3:0][COORD_BITS-1:0]         window_v;
  logic [THRESHOLD_BITS-1:0]          t_start_next;
  logic [THRESHOLD_BITS-1:0]          t_cand_next;
  logic [3:0][COORD_BITS-1:0]         window_u_next;
  logic [3:0][COORD_BITS-1:0]         window_v_next;
  logic                               window_write;

  assign window_write = write_q && (write_addr[4:2] == ADDR_WINDOW0[4:2]);

  // Data phase write, also forwarded to a read in the next address phase
  always_comb begin
    t_start_next  = t_start;
    t_cand_next   = t_cand;
    window_u_next = window_u;
    window_v_next = window_v;
    if (write_q && (write_addr == ADDR_T_START[4:0])) begin
      t_start_next = hwdata[THRESHOLD_BITS-1:0];
    end
    if (write_q && (write_addr == ADDR_T_CAND[4:0])) begin
      t_cand_next = hwdata[THRESHOLD_BITS-1:0];
    end
    if (window_write) begin
      window_u_next[write_addr[1:0]] = hwdata[9:0];
      window_v_next[write_addr[1:0]] = hwdata[25:16];
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      t_start  <= 18'h00100;
      t_cand   <= 18'h00400;
      window_u <= {4{10'd8}};
      window_v <= {4{10'd8}};
    end else begin
      t_start  <= t_start_next;
      t_cand   <= t_cand_next;
      window_u <= window_u_next;
      window_v <= window_v_next;
    end
  end

  always_comb begin
    word_write    = '0;
    word_write[0] = write_q && (write_addr == ADDR_T_START[4:0]);
    word_write[1] = write_q && (write_addr == ADDR_T_CAND[4:0]);
    for (int g = 0; g < 4; g++) begin
      word_write[2+g] = window_write && (write_addr[1:0] == 2'(g));
    end
  end

  assign commit_write = write_q && (write_addr == ADDR_CONTROL[4:0]) && hwdata[0];
  assign clear_write  = write_q && (write_addr == ADDR_CONTROL[4:0]) && hwdata[1];

  always_comb begin
    cfg_word[0] = 20'(t_start);
    cfg_word[1] = 20'(t_cand);
    for (int g = 0; g < 4; g++) begin
      cfg_word[2+g] = {window_v[g], window_u[g]};
    end
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------
  logic        status_pending;
  logic [31:0] read_value;

  // A write still in its data phase already counts as pending
  assign status_pending = !trigger_reset
                       && (pending || (word_write != '0) || commit_write || clear_write);

  always_comb begin
    read_value = '0;
    if (sel_id) begin
      read_value = BLOCK_ID;
    end
    if (sel_status) begin
      read_value[2:0] = {ready, trigger_reset, status_pending};
    end
    if (sel_t_start) begin
      read_value[THRESHOLD_BITS-1:0] = t_start_next;
    end
    if (sel_t_cand) begin
      read_value[THRESHOLD_BITS-1:0] = t_cand_next;
    end
    if (sel_window) begin
      read_value[9:0]   = window_u_next[word_addr[1:0]];
      read_value[25:16] = window_v_next[word_addr[1:0]];
    end
  end

  // ----------------------------------------------------------------------
  // Response
  // ----------------------------------------------------------------------
  logic waiting;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      hreadyout        <= 1'b1;
      hresp            <= 1'b0;
      hrdata           <= '0;
      waiting          <= 1'b0;
      write_q          <= 1'b0;
      write_addr       <= '0;
      rd_request_index <= '0;
    end else begin
      write_q <= 1'b0;
      if (hresp && !hreadyout) begin
        hreadyout <= 1'b1;
      end else if (waiting) begin
        if (trigger_reset) begin
          waiting <= 1'b0;
          hresp   <= 1'b1;
        end else if (rd_done) begin
          waiting   <= 1'b0;
          hreadyout <= 1'b1;
          hrdata    <= 32'(rd_data);
        end
      end else if (accept && bad) begin
        hreadyout <= 1'b0;
        hresp     <= 1'b1;
        hrdata    <= '0;
      end else if (accept && sel_counter && !hwrite) begin
        hreadyout        <= 1'b0;
        hresp            <= 1'b0;
        hrdata           <= '0;
        waiting          <= 1'b1;
        rd_request_index <= 3'(word_addr - ADDR_EVENTS);
      end else if (accept && hwrite) begin
        hresp      <= 1'b0;
        hrdata     <= '0;
        write_q    <= 1'b1;
        write_addr <= word_addr[4:0];
      end else if (accept) begin
        hresp  <= 1'b0;
        hrdata <= read_value;
      end else begin
        hresp  <= 1'b0;
        hrdata <= '0;
      end
    end
  end

  assign rd_request = waiting;

endmodule

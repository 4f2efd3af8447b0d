module status_sticky_check (
  input wire         clk,
  input wire         rst,
  input wire         cfg_req,
  input wire [15:0]  cfg_addr,
  input wire         cfg_write,
  input wire [31:0]  cfg_wdata,
  input wire         fab_reset,
  input wire         init_busy,
  input wire         catchup_busy,
  input wire [1:0]   skip_count,
  input wire         drained,
  input wire [12:0]  now,
  input wire [7:0]   hist_overflow,
  input wire [17:0]  parity_error,
  input wire [31:0]  accepted_count0,
  input wire [31:0]  accepted_count1,
  input wire [31:0]  untracked_count0,
  input wire [31:0]  untracked_count1,
  input wire [31:0]  deferred_count,
  input wire [31:0]  cold_count,
  input wire [7:0]   access_done,
  input wire [255:0] access_data
);

  localparam WORD_STATUS       = 2;
  localparam WORD_STATUS_CLEAR = 3;
  localparam [2:0] STATE_EXECUTE = 3'd2;

  reg [1:0] cycle = 2'd0;

  always @(posedge clk) begin
    if (cycle != 2'd3)
      cycle <= cycle + 2'd1;
  end

  always @(posedge clk) begin
    if (cycle == 2'd0)
      assume (rst);
  end

  // unit, with the register clock and the free-running clock tied together
  wire         cfg_ack;
  wire [31:0]  cfg_rdata;
  wire         cfg_error;
  wire         request_seen;
  wire         busy;
  wire [767:0] budgets;
  wire [4:0]   shift;
  wire [11:0]  idle_threshold;
  wire         sweep_enable;
  wire         freeze;
  wire         force_pass;
  wire         init_request;
  wire         shift_pending;
  wire [7:0]   access_valid;
  wire [1:0]   access_op;
  wire [7:0]   access_address;

  lr_csr_core #(
    .NUM_BANKS(18)
  ) u_csr (
    .clk             (clk),
    .free_clk        (clk),
    .rst             (rst),
    .cfg_req         (cfg_req),
    .cfg_addr        (cfg_addr),
    .cfg_write       (cfg_write),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_error       (cfg_error),
    .fab_reset       (fab_reset),
    .request_seen    (request_seen),
    .busy            (busy),
    .budgets         (budgets),
    .shift           (shift),
    .idle_threshold  (idle_threshold),
    .sweep_enable    (sweep_enable),
    .freeze          (freeze),
    .force_pass      (force_pass),
    .init_request    (init_request),
    .shift_pending   (shift_pending),
    .init_busy       (init_busy),
    .catchup_busy    (catchup_busy),
    .skip_count      (skip_count),
    .drained         (drained),
    .now             (now),
    .hist_overflow   (hist_overflow),
    .parity_error    (parity_error),
    .accepted_count0 (accepted_count0),
    .accepted_count1 (accepted_count1),
    .untracked_count0(untracked_count0),
    .untracked_count1(untracked_count1),
    .deferred_count  (deferred_count),
    .cold_count      (cold_count),
    .access_valid    (access_valid),
    .access_op       (access_op),
    .access_address  (access_address),
    .access_done     (access_done),
    .access_data     (access_data)
  );

  // STATUS bits and the STATUS_CLEAR write that clears them
  wire overflow_status = u_csr.overflow_sticky;
  wire parity_status   = u_csr.parity_sticky;
  wire clear_write     = u_csr.write_strobe & u_csr.word_select[WORD_STATUS_CLEAR];
  wire overflow_clear  = clear_write & u_csr.request_wdata[5];
  wire parity_clear    = clear_write & u_csr.request_wdata[6];
  wire status_read     = (u_csr.state == STATE_EXECUTE) & ~u_csr.execute_error & ~u_csr.request_write
                       & u_csr.word_select[WORD_STATUS];

  reg       reset_past;
  reg [1:0] overflow_clear_past;
  reg [1:0] parity_clear_past;
  reg       overflow_in_past;
  reg       parity_in_past;
  reg       overflow_status_past;
  reg       parity_status_past;
  reg       status_read_past;

  always @(posedge clk) begin
    reset_past           <= u_csr.reset_q;
    overflow_clear_past  <= {overflow_clear_past[0], overflow_clear};
    parity_clear_past    <= {parity_clear_past[0], parity_clear};
    overflow_in_past     <= |hist_overflow;
    parity_in_past       <= |parity_error;
    overflow_status_past <= overflow_status;
    parity_status_past   <= parity_status;
    status_read_past     <= status_read;
  end

  always @(posedge clk) begin
    if (cycle == 2'd3 && !reset_past) begin
      // set by any bank in the next cycle
      overflow_set: assert (!overflow_in_past || overflow_status);
      parity_set: assert (!parity_in_past || parity_status);

      // falls only after a STATUS_CLEAR write of its bit
      overflow_hold: assert (!overflow_status_past || overflow_status || overflow_clear_past[1]);
      parity_hold: assert (!parity_status_past || parity_status || parity_clear_past[1]);

      // and does fall after that write when nothing sets it again
      overflow_cleared: assert (!(overflow_clear_past[1] && !overflow_in_past) || !overflow_status);
      parity_cleared: assert (!(parity_clear_past[1] && !parity_in_past) || !parity_status);

      // a STATUS read returns both bits
      status_bits: assert (!status_read_past
                           || (u_csr.rdata_q[5] == overflow_status_past && u_csr.rdata_q[6] == parity_status_past));
    end
  end

endmodule

module lr_csr_core #(
  parameter NUM_BANKS = 32
) (
  input  wire                 clk,
  input  wire                 free_clk,
  input  wire                 rst,

  input  wire                 cfg_req,
  input  wire [15:0]          cfg_addr,
  input  wire                 cfg_write,
  input  wire [31:0]          cfg_wdata,
  output wire                 cfg_ack,
  output wire [31:0]          cfg_rdata,
  output wire                 cfg_error,
  input  wire                 fab_reset,

  output wire                 request_seen,
  output wire                 busy,

  output wire [767:0]         budgets,
  output wire [4:0]           shift,
  output wire [11:0]          idle_threshold,
  output wire                 sweep_enable,
  output wire                 freeze,
  output wire                 force_pass,
  output wire                 init_request,
  output wire                 shift_pending,

  input  wire                 init_busy,
  input  wire                 catchup_busy,
  input  wire [1:0]           skip_count,
  input  wire                 drained,
  input  wire [12:0]          now,
  input  wire [7:0]           hist_overflow,
  input  wire [NUM_BANKS-1:0] parity_error,
  input  wire [31:0]          accepted_count0,
  input  wire [31:0]          accepted_count1,
  input  wire [31:0]          untracked_count0,
  input  wire [31:0]          untracked_count1,
  input  wire [31:0]          deferred_count,
  input  wire [31:0]          cold_count,

  output wire [7:0]           access_valid,
  output wire [1:0]           access_op,
  output wire [7:0]           access_address,
  input  wire [7:0]           access_done,
  input  wire [255:0]         access_data
);

  localparam [2:0] STATE_IDLE    = 3'd0;
  localparam [2:0] STATE_DECODE  = 3'd1;
  localparam [2:0] STATE_EXECUTE = 3'd2;
  localparam [2:0] STATE_HIST    = 3'd3;
  localparam [2:0] STATE_ACK     = 3'd4;

  // word index of each register below 0x0040
  localparam WORD_CONTROL        = 1;
  localparam WORD_STATUS         = 2;
  localparam WORD_STATUS_CLEAR   = 3;
  localparam WORD_TIME_SHIFT     = 4;
  localparam WORD_IDLE_THRESHOLD = 5;
  localparam WORD_COARSE_TIME    = 6;
  localparam WORD_HIST_INDEX     = 7;
  localparam WORD_HIST_DATA      = 8;
  localparam WORD_HIST_CLEAR     = 9;
  localparam WORD_SAMPLE_COUNT   = 10;
  localparam WORD_UNTRACKED      = 11;
  localparam WORD_DEFERRED       = 12;
  localparam WORD_COLD           = 13;

  localparam [1:0]  OP_READ      = 2'd0;
  localparam [1:0]  OP_CLEAR     = 2'd1;
  localparam [1:0]  OP_CLEAR_ALL = 2'd2;

  localparam [11:0] LIMIT_RESET  = 12'd4095;
  localparam [4:0]  MAX_SHIFT    = 5'd19;

  // reset and synchronizers
  reg reset_q;

  always @(posedge free_clk) begin
    reset_q <= rst;
  end

  wire request_sync;
  wire fab_reset_sync;

  lr_sync u_request_sync (
    .clk(free_clk),
    .d  (cfg_req),
    .q  (request_sync)
  );

  lr_sync u_fab_reset_sync (
    .clk(free_clk),
    .d  (fab_reset),
    .q  (fab_reset_sync)
  );

  // a request counts only after req has been seen low since the last reset
  reg armed;

  always @(posedge free_clk) begin
    if (reset_q | fab_reset_sync) begin
      armed <= 1'b0;
    end else if (~request_sync) begin
      armed <= 1'b1;
    end
  end

  // access sequence
  reg  [2:0]   state;
  reg          ack_q;
  reg          error_q;
  reg  [31:0]  rdata_q;
  reg          abandoned;

  reg  [15:0]  request_address;
  reg          request_write;
  reg  [31:0]  request_wdata;

  reg  [15:0]  word_select;
  reg          budget_select;
  reg          decode_error;
  reg  [11:0]  budget_read;
  reg  [31:0]  sample_sum;
  reg  [31:0]  untracked_sum;
  reg  [31:0]  deferred_snapshot;
  reg  [31:0]  cold_snapshot;

  reg          sweep_enable_q;
  reg          freeze_q;
  reg  [4:0]   shift_written;
  reg  [11:0]  idle_threshold_q;
  reg  [10:0]  hist_index;
  reg  [767:0] budget_table;

  reg          force_toggle;
  reg          shift_toggle;
  reg          overflow_clear_toggle;
  reg          parity_clear_toggle;

  reg  [7:0]   access_valid_q;
  reg  [1:0]   access_op_q;
  reg  [7:0]   access_address_q;

  reg          shift_pending_q;
  reg          drained_q;
  reg          overflow_sticky;
  reg          parity_sticky;

  wire         accept = (state == STATE_IDLE) & request_sync & armed & ~fab_reset_sync;

  // decode
  wire         low_page     = (request_address[15:6] == 10'd0) & (request_address[1:0] == 2'b00);
  wire [3:0]   word         = request_address[5:2];
  wire         budget_hit   = (request_address[15:8] == 8'h01) & (request_address[1:0] == 2'b00);
  wire [5:0]   budget_index = request_address[7:2];

  reg          word_mapped;
  reg          word_read_only;

  always @* begin
    word_mapped    = 1'b1;
    word_read_only = 1'b0;
    case (word)
      WORD_CONTROL,
      WORD_STATUS_CLEAR,
      WORD_TIME_SHIFT,
      WORD_IDLE_THRESHOLD,
      WORD_HIST_INDEX,
      WORD_HIST_CLEAR: word_read_only = 1'b0;
      WORD_STATUS,
      WORD_COARSE_TIME,
      WORD_HIST_DATA,
      WORD_SAMPLE_COUNT,
      WORD_UNTRACKED,
      WORD_DEFERRED,
      WORD_COLD: word_read_only = 1'b1;
      default: word_mapped = 1'b0;
    endcase
  end

  wire mapped    = (low_page & word_mapped) | budget_hit;
  wire read_only = low_page & word_read_only;

  always @(posedge clk) begin
    if (accept) begin
      request_address <= cfg_addr;
      request_write   <= cfg_write;
      request_wdata   <= cfg_wdata;
    end
    if (state == STATE_DECODE) begin
      word_select       <= low_page ? (16'd1 << word) : 16'd0;
      budget_select     <= budget_hit;
      decode_error      <= ~mapped | (request_write & read_only);
      budget_read       <= budget_table[budget_index * 12 +: 12];
      sample_sum        <= accepted_count0 + accepted_count1;
      untracked_sum     <= untracked_count0 + untracked_count1;
      deferred_snapshot <= deferred_count;
      cold_snapshot     <= cold_count;
    end
  end

  // execute
  wire hist_read      = word_select[WORD_HIST_DATA] & ~request_write;
  wire hist_clear_one = word_select[WORD_HIST_CLEAR] & request_write & request_wdata[0] & ~request_wdata[1];
  wire hist_clear_all = word_select[WORD_HIST_CLEAR] & request_write & request_wdata[1];
  wire hist_access    = hist_read | hist_clear_one | hist_clear_all;

  wire execute_error  = decode_error | init_busy;
  wire execute        = (state == STATE_EXECUTE) & ~execute_error;
  wire write_strobe   = execute & request_write;

  wire [31:0] status_value = {24'd0, shift_pending_q, parity_sticky, overflow_sticky, skip_count,
                              catchup_busy, drained_q, init_busy};

  wire [31:0] read_value =
      ({32{word_select[WORD_CONTROL]}}        & {30'd0, freeze_q, sweep_enable_q})
    | ({32{word_select[WORD_STATUS]}}         & status_value)
    | ({32{word_select[WORD_TIME_SHIFT]}}     & {27'd0, shift_written})
    | ({32{word_select[WORD_IDLE_THRESHOLD]}} & {20'd0, idle_threshold_q})
    | ({32{word_select[WORD_COARSE_TIME]}}    & {19'd0, now})
    | ({32{word_select[WORD_HIST_INDEX]}}     & {21'd0, hist_index})
    | ({32{word_select[WORD_SAMPLE_COUNT]}}   & sample_sum)
    | ({32{word_select[WORD_UNTRACKED]}}      & untracked_sum)
    | ({32{word_select[WORD_DEFERRED]}}       & deferred_snapshot)
    | ({32{word_select[WORD_COLD]}}           & cold_snapshot)
    | ({32{budget_select}}                    & {20'd0, budget_read});

  // histogram access engine
  wire [2:0]  hist_bank     = hist_index[7:5];
  wire [7:0]  access_remain = access_valid_q & ~access_done;
  wire        hist_returned = access_done[hist_bank] & access_valid_q[hist_bank] & (access_op_q == OP_READ);

  always @(posedge clk) begin
    if (reset_q) begin
      state          <= STATE_IDLE;
      ack_q          <= 1'b0;
      error_q        <= 1'b0;
      abandoned      <= 1'b0;
      access_valid_q <= 8'd0;
      access_op_q    <= OP_READ;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (accept) begin
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          state <= STATE_EXECUTE;
        end

        STATE_EXECUTE: begin
          abandoned <= 1'b0;
          error_q   <= execute_error;
          if (execute_error) begin
            rdata_q <= 32'd0;
            state   <= STATE_ACK;
          end else if (hist_access) begin
            rdata_q          <= 32'd0;
            access_address_q <= {hist_index[10:8], hist_index[4:0]};
            if (hist_clear_all) begin
              access_op_q    <= OP_CLEAR_ALL;
              access_valid_q <= 8'hFF;
            end else begin
              access_op_q    <= hist_read ? OP_READ : OP_CLEAR;
              access_valid_q <= 8'd1 << hist_bank;
            end
            state <= STATE_HIST;
          end else begin
            rdata_q <= request_write ? 32'd0 : read_value;
            state   <= STATE_ACK;
          end
        end

        // an access already issued to the histogram is finished even if the fabric was reset
        STATE_HIST: begin
          access_valid_q <= access_remain;
          if (fab_reset_sync) begin
            abandoned <= 1'b1;
          end
          if (hist_returned) begin
            rdata_q <= access_data[hist_bank * 32 +: 32];
          end
          if (access_remain == 8'd0) begin
            state <= (abandoned | fab_reset_sync) ? STATE_IDLE : STATE_ACK;
          end
        end

        STATE_ACK: begin
          if (fab_reset_sync) begin
            ack_q <= 1'b0;
            state <= STATE_IDLE;
          end else if (~ack_q) begin
            ack_q <= 1'b1;
          end else if (~request_sync) begin
            ack_q <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // configuration registers
  wire hist_finished = (state == STATE_HIST) & (access_remain == 8'd0) & (access_op_q != OP_CLEAR_ALL);

  always @(posedge clk) begin
    if (reset_q) begin
      sweep_enable_q        <= 1'b1;
      freeze_q              <= 1'b0;
      shift_written         <= 5'd0;
      idle_threshold_q      <= LIMIT_RESET;
      hist_index            <= 11'd0;
      force_toggle          <= 1'b0;
      shift_toggle          <= 1'b0;
      overflow_clear_toggle <= 1'b0;
      parity_clear_toggle   <= 1'b0;
    end else begin
      if (write_strobe & word_select[WORD_CONTROL]) begin
        sweep_enable_q <= request_wdata[0];
        freeze_q       <= request_wdata[1];
        if (request_wdata[2]) begin
          force_toggle <= ~force_toggle;
        end
      end

      if (write_strobe & word_select[WORD_STATUS_CLEAR]) begin
        if (request_wdata[5]) begin
          overflow_clear_toggle <= ~overflow_clear_toggle;
        end
        if (request_wdata[6]) begin
          parity_clear_toggle <= ~parity_clear_toggle;
        end
      end

      if (write_strobe & word_select[WORD_TIME_SHIFT]) begin
        shift_written <= (request_wdata[4:0] > MAX_SHIFT) ? MAX_SHIFT : request_wdata[4:0];
        shift_toggle  <= ~shift_toggle;
      end

      if (write_strobe & word_select[WORD_IDLE_THRESHOLD]) begin
        idle_threshold_q <= request_wdata[11:0];
      end

      if (write_strobe & word_select[WORD_HIST_INDEX]) begin
        hist_index <= request_wdata[10:0];
      end else if (hist_finished) begin
        hist_index <= hist_index + 11'd1;
      end
    end
  end

  genvar g;
  generate
    for (g = 0; g < 64; g = g + 1) begin : g_budget
      localparam [5:0] INDEX = g;

      always @(posedge clk) begin
        if (reset_q) begin
          budget_table[g * 12 +: 12] <= LIMIT_RESET;
        end else if (write_strobe & budget_select & (budget_index == INDEX)) begin
          budget_table[g * 12 +: 12] <= request_wdata[11:0];
        end
      end
    end
  endgenerate

  // pulses and sticky bits on the free-running clock
  reg       force_seen;
  reg       shift_seen;
  reg       overflow_clear_seen;
  reg       parity_clear_seen;
  reg       force_pass_q;
  reg       init_request_q;
  reg       shift_stopped;
  reg       shift_settled;
  reg       shift_applied;
  reg [4:0] shift_q;

  wire shift_change   = shift_toggle ^ shift_seen;
  wire shift_apply    = shift_pending_q & shift_settled & ~shift_applied & ~shift_change & drained_q;
  wire overflow_clear = overflow_clear_toggle ^ overflow_clear_seen;
  wire parity_clear   = parity_clear_toggle ^ parity_clear_seen;

  always @(posedge free_clk) begin
    if (reset_q) begin
      force_seen          <= 1'b0;
      shift_seen          <= 1'b0;
      overflow_clear_seen <= 1'b0;
      parity_clear_seen   <= 1'b0;
      force_pass_q        <= 1'b0;
      init_request_q      <= 1'b0;
      drained_q           <= 1'b0;
      shift_pending_q     <= 1'b0;
      shift_stopped       <= 1'b0;
      shift_settled       <= 1'b0;
      shift_applied       <= 1'b0;
      shift_q             <= 5'd0;
      overflow_sticky     <= 1'b0;
      parity_sticky       <= 1'b0;
    end else begin
      force_seen          <= force_toggle;
      shift_seen          <= shift_toggle;
      overflow_clear_seen <= overflow_clear_toggle;
      parity_clear_seen   <= parity_clear_toggle;

      force_pass_q   <= force_toggle ^ force_seen;
      init_request_q <= shift_apply;

      // The lanes stop one cycle after shift_pending rises and drained is registered, so drained_q
      // is trusted only two cycles after.
      drained_q     <= drained;
      shift_stopped <= shift_pending_q & ~shift_change;
      shift_settled <= shift_stopped & shift_pending_q & ~shift_change;

      // shift_pending is held until the init walk is seen, so the lanes are never released in between
      if (shift_change) begin
        shift_pending_q <= 1'b1;
        shift_applied   <= 1'b0;
      end else if (shift_apply) begin
        shift_q       <= shift_written;
        shift_applied <= 1'b1;
      end else if (shift_applied & init_busy) begin
        shift_pending_q <= 1'b0;
        shift_applied   <= 1'b0;
      end

      overflow_sticky <= (overflow_sticky & ~overflow_clear) | (|hist_overflow);
      parity_sticky   <= (parity_sticky & ~parity_clear) | (|parity_error);
    end
  end

  assign cfg_ack        = ack_q;
  assign cfg_rdata      = rdata_q;
  assign cfg_error      = error_q;

  assign request_seen   = request_sync;
  assign busy           = reset_q | (state != STATE_IDLE) | shift_pending_q;

  assign budgets        = budget_table;
  assign shift          = shift_q;
  assign idle_threshold = idle_threshold_q;
  assign sweep_enable   = sweep_enable_q;
  assign freeze         = freeze_q;
  assign force_pass     = force_pass_q;
  assign init_request   = init_request_q;
  assign shift_pending  = shift_pending_q;

  assign access_valid   = access_valid_q;
  assign access_op      = access_op_q;
  assign access_address = access_address_q;

endmodule

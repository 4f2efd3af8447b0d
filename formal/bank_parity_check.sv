module bank_parity_check (
  input wire        clk,
  input wire        rst,
  input wire        map0_valid,
  input wire [5:0]  map0_bank,
  input wire        map1_valid,
  input wire [5:0]  map1_bank,
  input wire        request0_valid,
  input wire [5:0]  request0_bank,
  input wire [7:0]  request0_word,
  input wire        request0_entry,
  input wire [15:0] request0_tag,
  input wire [11:0] request0_budget,
  input wire        request0_write,
  input wire        request1_valid,
  input wire [5:0]  request1_bank,
  input wire [7:0]  request1_word,
  input wire        request1_entry,
  input wire [15:0] request1_tag,
  input wire [11:0] request1_budget,
  input wire        request1_write,
  input wire [12:0] now_next,
  input wire [4:0]  shift,
  input wire        pass_seq,
  input wire [1:0]  pass_mode,
  input wire        sweep_urgent,
  input wire        report_idle,
  input wire [11:0] idle_threshold,
  input wire [12:0] idle_ticks,
  input wire        result_credit,
  input wire        cold_credit
);

  // start and reset
  reg [1:0] cycle = 2'd0;

  always @(posedge clk) begin
    if (cycle != 2'd3)
      cycle <= cycle + 2'd1;
  end

  always @(posedge clk) begin
    assume (rst == (cycle < 2'd2));
  end

  // unit, bank 10 of 18
  wire        pass_done;
  wire        enable;
  wire        busy;
  wire        sample_busy;
  wire        queue_high;
  wire        result_valid;
  wire [10:0] result_counter;
  wire        cold_valid;
  wire [29:0] cold_page;
  wire        cold_cause;
  wire        cold_write;
  wire [1:0]  cold_epoch;
  wire [1:0]  deferred;
  wire        parity_error;

  lr_bank #(
    .NUM_BANKS (18),
    .BANK_INDEX(10)
  ) u_bank (
    .pair_clk       (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .map0_valid     (map0_valid),
    .map0_bank      (map0_bank),
    .map1_valid     (map1_valid),
    .map1_bank      (map1_bank),
    .request0_valid (request0_valid),
    .request0_bank  (request0_bank),
    .request0_word  (request0_word),
    .request0_entry (request0_entry),
    .request0_tag   (request0_tag),
    .request0_budget(request0_budget),
    .request0_write (request0_write),
    .request1_valid (request1_valid),
    .request1_bank  (request1_bank),
    .request1_word  (request1_word),
    .request1_entry (request1_entry),
    .request1_tag   (request1_tag),
    .request1_budget(request1_budget),
    .request1_write (request1_write),
    .now_next       (now_next),
    .shift          (shift),
    .pass_seq       (pass_seq),
    .pass_mode      (pass_mode),
    .sweep_urgent   (sweep_urgent),
    .report_idle    (report_idle),
    .idle_threshold (idle_threshold),
    .idle_ticks     (idle_ticks),
    .pass_done      (pass_done),
    .enable         (enable),
    .busy           (busy),
    .sample_busy    (sample_busy),
    .queue_high     (queue_high),
    .result_valid   (result_valid),
    .result_counter (result_counter),
    .result_credit  (result_credit),
    .cold_valid     (cold_valid),
    .cold_page      (cold_page),
    .cold_cause     (cold_cause),
    .cold_write     (cold_write),
    .cold_epoch     (cold_epoch),
    .cold_credit    (cold_credit),
    .deferred       (deferred),
    .parity_error   (parity_error)
  );

  // SRAM port as the macro sees it
  wire        sram_enable  = u_bank.u_sram.chip_enable;
  wire        sram_write   = u_bank.u_sram.write_enable;
  wire [7:0]  sram_address = u_bank.u_sram.address;
  wire [63:0] sram_wdata   = u_bank.u_sram.write_data;
  wire [63:0] sram_rdata   = u_bank.u_sram.read_data;
  wire        sram_read    = sram_enable & ~sram_write;

  // Each read is followed through the bank. The word an operation works on is the read data, or
  // the word written in the cycle after the read, because that write lands before the read data
  // is used.
  reg        read_valid = 1'b0;
  reg        read_sample;
  reg  [7:0] read_word;
  reg        read_entry;
  reg [15:0] read_tag;

  reg        raw_valid = 1'b0;
  reg        raw_sample;
  reg  [7:0] raw_word;
  reg        raw_entry;
  reg [15:0] raw_tag;
  reg [63:0] raw_data;

  reg        check_valid = 1'b0;
  reg        check_sample;
  reg  [7:0] check_word;
  reg        check_entry;
  reg [15:0] check_tag;
  reg [63:0] check_data;

  wire [63:0] read_result = (sram_enable & sram_write & (sram_address == read_word)) ? sram_wdata : sram_rdata;

  always @(posedge clk) begin
    read_valid   <= ~u_bank.rst_local & sram_read;
    read_sample  <= u_bank.issue_sample;
    read_word    <= sram_address;
    read_entry   <= u_bank.sample_record[8];
    read_tag     <= u_bank.sample_record[24:9];

    raw_valid    <= ~u_bank.rst_local & read_valid;
    raw_sample   <= read_sample;
    raw_word     <= read_word;
    raw_entry    <= read_entry;
    raw_tag      <= read_tag;
    raw_data     <= read_result;

    check_valid  <= ~u_bank.rst_local & raw_valid;
    check_sample <= raw_sample;
    check_word   <= raw_word;
    check_entry  <= raw_entry;
    check_tag    <= raw_tag;
    check_data   <= raw_data;
  end

  // entries as read and as written
  wire [31:0] old_entry [0:1];
  wire [31:0] new_entry [0:1];
  wire [1:0]  old_bad;

  assign old_entry[0] = check_data[31:0];
  assign old_entry[1] = check_data[63:32];
  assign new_entry[0] = sram_wdata[31:0];
  assign new_entry[1] = sram_wdata[63:32];
  assign old_bad[0]   = ^old_entry[0];
  assign old_bad[1]   = ^old_entry[1];

  wire [31:0] selected     = old_entry[check_entry];
  wire [31:0] other        = old_entry[~check_entry];
  wire [31:0] installed    = new_entry[check_entry];
  wire [31:0] other_after  = new_entry[~check_entry];
  wire        selected_bad = old_bad[check_entry];
  wire        miss         = ~selected[29] | (selected[15:0] != check_tag) | selected_bad;

  wire sample_check = check_valid & check_sample;
  wire sweep_check  = check_valid & ~check_sample;

  always @(posedge clk) begin
    if (cycle == 2'd3 && !u_bank.rst_local) begin
      // every read is written back three cycles later
      write_back: assert (!check_valid || (sram_enable && sram_write && sram_address == check_word));

      // sweep: a parity-bad entry, valid or not, is written as all zero, flagged, and never reported
      sweep_zero0: assert (!(sweep_check && old_bad[0]) || new_entry[0] == 32'd0);
      sweep_zero1: assert (!(sweep_check && old_bad[1]) || new_entry[1] == 32'd0);
      sweep_flag: assert (!(sweep_check && (old_bad[0] || old_bad[1])) || parity_error);
      sweep_quiet0: assert (!(sweep_check && old_bad[0]) || !u_bank.accept[0]);
      sweep_quiet1: assert (!(sweep_check && old_bad[1]) || !u_bank.accept[1]);

      // sample: an invalid, mismatching or parity-bad entry is replaced by the sampled page with
      // cold 0 and good parity, nothing is counted or reported, and the other entry is kept
      sample_install: assert (!(sample_check && miss)
                              || (installed[15:0] == check_tag && installed[29] && !installed[30] && !(^installed)));
      sample_other: assert (!sample_check || other_after == other);
      sample_no_count: assert (!(sample_check && miss) || !u_bank.result_push);
      sample_no_report: assert (!(sample_check && miss) || !(u_bank.cold_first_push));
      sample_flag: assert (!(sample_check && selected_bad) || parity_error);
    end
  end

endmodule

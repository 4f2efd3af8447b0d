module lr_bank #(
  parameter NUM_BANKS  = 32,
  parameter BANK_INDEX = 0
) (
  input  wire        pair_clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        map0_valid,
  input  wire [5:0]  map0_bank,
  input  wire        map1_valid,
  input  wire [5:0]  map1_bank,

  input  wire        request0_valid,
  input  wire [5:0]  request0_bank,
  input  wire [7:0]  request0_word,
  input  wire        request0_entry,
  input  wire [15:0] request0_tag,
  input  wire [11:0] request0_budget,
  input  wire        request0_write,
  input  wire        request1_valid,
  input  wire [5:0]  request1_bank,
  input  wire [7:0]  request1_word,
  input  wire        request1_entry,
  input  wire [15:0] request1_tag,
  input  wire [11:0] request1_budget,
  input  wire        request1_write,

  input  wire [12:0] now,
  input  wire [4:0]  shift,

  input  wire        pass_seq,
  input  wire [1:0]  pass_mode,
  input  wire        sweep_urgent,
  input  wire        report_idle,
  input  wire [11:0] idle_threshold,
  input  wire [12:0] idle_ticks,
  output wire        pass_done,

  output wire        enable,
  output wire        busy,
  output wire        sample_busy,
  output wire        queue_high,

  output wire        result_valid,
  output wire [10:0] result_counter,
  input  wire        result_credit,

  output wire        cold_valid,
  output wire [29:0] cold_page,
  output wire        cold_cause,
  output wire        cold_write,
  output wire [1:0]  cold_epoch,
  input  wire        cold_credit,

  output wire [1:0]  deferred,
  output wire        parity_error
);
endmodule

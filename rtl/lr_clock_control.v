module lr_clock_control #(
  parameter NUM_BANKS   = 32,
  parameter ROWS        = 4,
  parameter NUM_COLUMNS = 8,
  parameter NUM_PAIRS   = 4
) (
  input  wire                   clk,
  input  wire                   core_rst_n,
  input  wire                   scan_en,

  output wire                   rst_core,
  output wire                   field_clk,
  output wire [NUM_PAIRS-1:0]   pair_clk,
  output wire                   hist_clk,
  output wire                   cold_clk,
  output wire                   cold_enable,
  output wire                   config_clk,

  input  wire [1:0]             lane_accept,
  input  wire [1:0]             capture_valid,
  input  wire [NUM_PAIRS-1:0]   capture_pairs0,
  input  wire [NUM_PAIRS-1:0]   capture_pairs1,
  input  wire [1:0]             map_valid,
  input  wire [5:0]             map0_bank,
  input  wire [5:0]             map1_bank,
  input  wire [NUM_COLUMNS-1:0] column_valid,
  input  wire [NUM_BANKS-1:0]   bank_enable,
  input  wire [NUM_BANKS-1:0]   bank_busy,
  input  wire                   sweep_active,

  input  wire                   hist_busy,
  input  wire                   cold_busy,
  input  wire                   config_busy
);

  reg rst_core_q;

  always @(posedge clk) begin
    rst_core_q <= ~core_rst_n;
  end

  // pair enables, one cycle ahead on the field clock
  reg [NUM_PAIRS-1:0] pair_enable_q;

  genvar p;
  generate
    for (p = 0; p < NUM_PAIRS; p = p + 1) begin : g_pair
      localparam FIRST_BANK   = 2 * ROWS * p;
      localparam LAST_BANK    = (2 * ROWS * p + 2 * ROWS - 1 < NUM_BANKS) ? 2 * ROWS * p + 2 * ROWS - 1 : NUM_BANKS - 1;
      localparam FIRST_COLUMN = 2 * p;
      localparam LAST_COLUMN  = (2 * p + 1 < NUM_COLUMNS) ? 2 * p + 1 : NUM_COLUMNS - 1;

      localparam [5:0] PAIR_BANKS = 2 * ROWS;
      localparam [5:0] PAIR       = p;

      wire map_hit = (map_valid[0] & (map0_bank / PAIR_BANKS == PAIR))
                   | (map_valid[1] & (map1_bank / PAIR_BANKS == PAIR));

      wire pair_needed = capture_pairs0[p]
                       | capture_pairs1[p]
                       | map_hit
                       | (|column_valid[LAST_COLUMN:FIRST_COLUMN])
                       | (|bank_busy[LAST_BANK:FIRST_BANK])
                       | (|bank_enable[LAST_BANK:FIRST_BANK])
                       | sweep_active
                       | rst_core_q;

      always @(posedge field_clk) begin
        pair_enable_q[p] <= pair_needed;
      end

      lr_clock_gate u_pair_gate (
        .clk        (field_clk),
        .enable     (pair_enable_q[p]),
        .test_enable(scan_en),
        .gated_clk  (pair_clk[p])
      );
    end
  endgenerate

  // The field enable also holds while any pair enable is set, so that a
  // pair enable flop always gets the field edge that clears it.
  wire field_needed = (|lane_accept)
                    | (|capture_valid)
                    | (|map_valid)
                    | (|column_valid)
                    | (|bank_busy)
                    | (|bank_enable)
                    | (|pair_enable_q)
                    | sweep_active
                    | rst_core_q;

  // region enables, one cycle ahead on the free clock
  reg field_enable_q;
  reg hist_enable_q;
  reg cold_enable_q;
  reg config_enable_q;

  always @(posedge clk) begin
    field_enable_q  <= field_needed;
    hist_enable_q   <= hist_busy | rst_core_q;
    cold_enable_q   <= cold_busy | rst_core_q;
    config_enable_q <= config_busy | rst_core_q;
  end

  lr_clock_gate u_field_gate (
    .clk        (clk),
    .enable     (field_enable_q),
    .test_enable(scan_en),
    .gated_clk  (field_clk)
  );

  lr_clock_gate u_hist_gate (
    .clk        (clk),
    .enable     (hist_enable_q),
    .test_enable(scan_en),
    .gated_clk  (hist_clk)
  );

  lr_clock_gate u_cold_gate (
    .clk        (clk),
    .enable     (cold_enable_q),
    .test_enable(scan_en),
    .gated_clk  (cold_clk)
  );

  lr_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_enable_q),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  assign rst_core    = rst_core_q;
  assign cold_enable = cold_enable_q;

endmodule

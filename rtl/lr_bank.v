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

  input  wire [12:0] now_next,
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

  localparam       QUEUE_DEPTH  = 16;
  localparam [4:0] STOP_LEVEL   = 5'd6;
  localparam [2:0] RESULT_SLOTS = 3'd4;
  localparam [1:0] XBAR_CREDITS = 2'd2;

  localparam integer TABLE_SIZE = (NUM_BANKS > 32) ? NUM_BANKS : 32;
  localparam [6:0]   TABLE_BANKS = TABLE_SIZE[6:0];
  localparam [6:0]   BANK_NUMBER = BANK_INDEX[6:0];
  localparam [5:0]   BANK_ID     = BANK_INDEX[5:0];

  localparam [1:0] MODE_CATCHUP = 2'd1;
  localparam [1:0] MODE_INIT    = 2'd2;

  // queue record: {same, write, budget, tag, entry, word}
  localparam RECORD_BITS = 39;

  // cold record: {epoch, write, cause, tag, entry, word}
  localparam COLD_BITS = 29;

  genvar i;

  function [3:0] top_bit;
    input [11:0] value;
    integer k;
    begin
      top_bit = 4'd0;
      for (k = 1; k < 12; k = k + 1)
        if (value[k])
          top_bit = k[3:0];
    end
  endfunction

  // slot to page, the inverse of the ingress map
  function [29:0] page_of;
    input [15:0] tag;
    input [7:0]  word;
    input        entry;
    reg   [6:0]  region;
    reg   [6:0]  rotation;
    reg   [6:0]  slot_high;
    reg   [13:0] slot;
    reg   [13:0] fold;
    begin
      region = {1'b0, tag[15:10]};
      if (NUM_BANKS <= 32)
        rotation = 7'd0;
      else if (region >= TABLE_BANKS)
        rotation = region - TABLE_BANKS;
      else
        rotation = region;
      if (BANK_NUMBER >= rotation)
        slot_high = BANK_NUMBER - rotation;
      else
        slot_high = BANK_NUMBER + TABLE_BANKS - rotation;
      slot = {slot_high[4:0], word, entry};
      fold = tag[13:0] ^ {tag[5:0], tag[15:8]};
      page_of = {tag, slot ^ fold};
    end
  endfunction

  // reset and clock gate
  reg  rst_local;
  reg  enable_reg;
  wire bank_clk;
  wire request_hit;

  wire map_hit = (map0_valid & (map0_bank == BANK_ID)) | (map1_valid & (map1_bank == BANK_ID));

  always @(posedge pair_clk) begin
    rst_local <= rst;
    enable_reg <= rst_local | map_hit | request_hit | busy;
  end

  lr_clock_gate u_clock_gate (
    .clk        (pair_clk),
    .enable     (enable_reg),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  assign enable = enable_reg;

  // The bank acts on these copies only in a cycle after one of its own edges, which is also a
  // pair edge, so each copy trails its source by exactly one cycle. The pass fields are copied
  // together so that a new pass is never seen with the old mode.
  reg        pass_seq_copy;
  reg  [1:0] pass_mode_copy;
  reg        report_idle_copy;
  reg        sweep_urgent_copy;
  reg [11:0] idle_threshold_copy;
  reg  [4:0] shift_copy;

  always @(posedge pair_clk) begin
    if (rst_local) begin
      pass_seq_copy     <= 1'b0;
      pass_mode_copy    <= MODE_INIT;
      report_idle_copy  <= 1'b0;
      sweep_urgent_copy <= 1'b0;
    end else begin
      pass_seq_copy     <= pass_seq;
      pass_mode_copy    <= pass_mode;
      report_idle_copy  <= report_idle;
      sweep_urgent_copy <= sweep_urgent;
    end
    idle_threshold_copy <= idle_threshold;
    shift_copy          <= shift;
  end

  // incoming requests
  wire match0 = request0_valid & (request0_bank == BANK_ID);
  wire match1 = request1_valid & (request1_bank == BANK_ID);

  assign request_hit = match0 | match1;

  wire [RECORD_BITS-1:0] record0 = {1'b0, request0_write, request0_budget, request0_tag, request0_entry, request0_word};
  wire [RECORD_BITS-1:0] record1 = {1'b0, request1_write, request1_budget, request1_tag, request1_entry, request1_word};

  // lane 1 in the same cycle as lane 0 is marked so that it takes lane 0's time
  wire [RECORD_BITS-1:0] first_record  = match0 ? record0 : record1;
  wire [RECORD_BITS-1:0] second_record = {1'b1, record1[RECORD_BITS-2:0]};
  wire                   first_valid   = match0 | match1;
  wire                   second_valid  = match0 & match1;

  // request queue
  reg  [QUEUE_DEPTH-1:0] queue_head;
  reg  [3:0] queue_tail;
  reg  [4:0] queue_count;
  reg        queue_high_reg;

  wire [3:0] queue_next_tail = queue_tail + 4'd1;
  wire [QUEUE_DEPTH*RECORD_BITS-1:0] queue_masked;
  reg  [RECORD_BITS-1:0]             head_record;

  // even and odd slots each load one shared record, which leaves a plain load enable per slot
  wire [RECORD_BITS-1:0] even_record = queue_tail[0] ? second_record : first_record;
  wire [RECORD_BITS-1:0] odd_record  = queue_tail[0] ? first_record : second_record;

  generate
    for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin : g_queue
      reg  [RECORD_BITS-1:0] record;
      wire                   load = (first_valid & (queue_tail == i)) | (second_valid & (queue_next_tail == i));

      always @(posedge bank_clk) begin
        if (load)
          record <= (i % 2 == 0) ? even_record : odd_record;
      end

      assign queue_masked[i*RECORD_BITS +: RECORD_BITS] = record & {RECORD_BITS{queue_head[i]}};
    end
  endgenerate

  // one-hot head read
  integer slot;

  always @* begin
    head_record = {RECORD_BITS{1'b0}};
    for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1)
      head_record = head_record | queue_masked[slot*RECORD_BITS +: RECORD_BITS];
  end

  wire                   queue_empty   = (queue_count == 5'd0);
  wire [RECORD_BITS-1:0] sample_record = queue_empty ? first_record : head_record;
  wire [7:0]             sample_word   = sample_record[7:0];
  wire                   sample_waiting = ~queue_empty | first_valid;

  // pipeline registers by edge
  reg        stage3_valid;
  reg        stage3_sample;
  reg        stage3_forward;
  reg  [7:0] stage3_word;
  reg  [RECORD_BITS-1:8] stage3_fields;

  reg        stage4_valid;
  reg        stage4_sample;
  reg  [7:0] stage4_word;
  reg  [RECORD_BITS-1:8] stage4_fields;
  reg [63:0] stage4_data;

  reg        stage5_valid;
  reg        stage5_sample;
  reg  [7:0] stage5_word;
  reg        stage5_entry;
  reg        stage5_write;
  reg [63:0] stage5_data;
  reg [12:0] stage5_age0;
  reg [12:0] stage5_age1;
  reg [12:0] stage5_limit;
  reg [12:0] stage5_time;
  reg        stage5_hit;
  reg        stage5_cold;
  reg  [1:0] stage5_live;
  reg  [1:0] stage5_zero;
  reg  [1:0] stage5_restamp_parity;
  reg        stage5_error;

  reg [12:0] last_sample_time;

  // sweep walk
  reg        done_seq;
  reg        walk_finished;
  reg  [7:0] walk_word;

  // result and cold buffers
  reg  [2:0] result_count;
  reg  [1:0] result_read;
  reg  [1:0] result_write;
  reg  [1:0] result_credits;
  reg        result_valid_reg;

  reg  [1:0] cold_count;
  reg        cold_read;
  reg        cold_write_slot;
  reg        cold_credits;
  reg        cold_valid_reg;

  reg  [1:0] deferred_reg;

  // bank arbitration
  wire       pass_pending = (done_seq != pass_seq_copy);
  wire       walk_pending = pass_pending & ~walk_finished;
  wire       init_mode    = (pass_mode_copy == MODE_INIT);
  wire       catchup_mode = (pass_mode_copy == MODE_CATCHUP);

  wire [1:0] samples_in_flight = {1'b0, stage3_valid & stage3_sample}
                               + {1'b0, stage4_valid & stage4_sample}
                               + {1'b0, stage5_valid & stage5_sample};
  wire [2:0] slots_used        = result_count + {1'b0, samples_in_flight};
  wire       slot_free         = (slots_used < RESULT_SLOTS);

  // a write-back owns the port at r+3, and a word read at r-1 is not read again at r
  wire port_free   = ~stage5_valid;
  wire sample_can  = sample_waiting & port_free & slot_free & ~(stage3_valid & (stage3_word == sample_word));
  wire walk_can    = walk_pending & ~init_mode & port_free & ~(stage3_valid & (stage3_word == walk_word));

  // init writes wait for an empty pipeline so that no write-back lands on them
  wire init_can    = walk_pending & init_mode & ~stage3_valid & ~stage4_valid & ~stage5_valid;

  wire walk_go      = (walk_can | init_can) & (sweep_urgent_copy | ~sample_can);
  wire issue_sample = sample_can & ~walk_go;
  wire issue_read   = issue_sample | (walk_go & ~init_mode);
  wire init_write   = walk_go & init_mode;
  wire [7:0] issue_word = walk_go ? walk_word : sample_word;

  // edge 6 word, also forwarded to a read of the same word two edges later
  wire [63:0] write_word;
  wire [63:0] read_data;

  lr_sram_256x64 u_sram (
    .clk         (bank_clk),
    .test_hold   (scan_en),
    .chip_enable (stage5_valid | issue_read | init_write),
    .write_enable(stage5_valid | init_write),
    .address     (stage5_valid ? stage5_word : issue_word),
    .write_data  (write_word),
    .read_data   (read_data)
  );

  // queue pointers
  wire [4:0] queue_count_next = queue_count + {4'd0, first_valid} + {4'd0, second_valid} - {4'd0, issue_sample};

  always @(posedge bank_clk) begin
    if (rst_local) begin
      queue_head <= {{(QUEUE_DEPTH-1){1'b0}}, 1'b1};
      queue_tail <= 4'd0;
      queue_count <= 5'd0;
      queue_high_reg <= 1'b0;
    end else begin
      if (issue_sample)
        queue_head <= {queue_head[QUEUE_DEPTH-2:0], queue_head[QUEUE_DEPTH-1]};
      queue_tail <= queue_tail + {3'd0, first_valid} + {3'd0, second_valid};
      queue_count <= queue_count_next;
      queue_high_reg <= (queue_count_next >= STOP_LEVEL);
    end
  end

  // edge 3 read issue
  always @(posedge bank_clk) begin
    if (rst_local)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= issue_read;
    stage3_sample <= issue_sample;
    stage3_word <= issue_word;
    stage3_forward <= stage4_valid & (stage4_word == issue_word);
    stage3_fields <= sample_record[RECORD_BITS-1:8];
  end

  // edge 4 raw word, or the word written at this edge
  always @(posedge bank_clk) begin
    if (rst_local)
      stage4_valid <= 1'b0;
    else
      stage4_valid <= stage3_valid;
    stage4_sample <= stage3_sample;
    stage4_word <= stage3_word;
    stage4_fields <= stage3_fields;
    stage4_data <= stage3_forward ? write_word : read_data;
  end

  // The time base's next value, taken at the same edge as stage 4, equals its now in the
  // cycle that follows.
  reg [12:0] now;

  always @(posedge bank_clk) begin
    now <= now_next;
  end

  // edge 5 entry checks and ages
  wire        stage4_entry  = stage4_fields[8];
  wire [15:0] stage4_tag    = stage4_fields[24:9];
  wire [11:0] stage4_budget = stage4_fields[36:25];
  wire        stage4_write  = stage4_fields[37];
  wire        stage4_same   = stage4_fields[38];

  wire [31:0] stored0 = stage4_data[31:0];
  wire [31:0] stored1 = stage4_data[63:32];
  wire        bad0    = ^stored0;
  wire        bad1    = ^stored1;

  wire [12:0] op_time     = (stage4_sample & stage4_same) ? last_sample_time : now;
  wire        time_parity = ^op_time;
  wire [12:0] age0        = op_time - stored0[28:16];
  wire [12:0] age1        = op_time - stored1[28:16];

  wire [31:0] selected     = stage4_entry ? stored1 : stored0;
  wire        selected_bad = stage4_entry ? bad1 : bad0;
  wire        hit          = selected[29] & ~selected_bad & (selected[15:0] == stage4_tag);

  wire        install_parity = ~(^stage4_tag ^ time_parity);
  wire [31:0] installed      = {install_parity, 1'b0, 1'b1, op_time, stage4_tag};

  // budget and threshold limits are stored plus one so that one compare serves every test
  wire [11:0] limit_base = stage4_sample ? stage4_budget : idle_threshold_copy;
  wire [12:0] limit_next = (~stage4_sample & catchup_mode) ? idle_ticks : {1'b0, limit_base} + 13'd1;

  always @(posedge bank_clk) begin
    if (rst_local) begin
      stage5_valid <= 1'b0;
      stage5_error <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
      stage5_error <= stage4_valid & (stage4_sample ? selected_bad : (bad0 | bad1));
    end
    stage5_sample <= stage4_sample;
    stage5_word <= stage4_word;
    stage5_entry <= stage4_entry;
    stage5_write <= stage4_write;
    stage5_data[31:0] <= (stage4_sample & ~stage4_entry) ? installed : stored0;
    stage5_data[63:32] <= (stage4_sample & stage4_entry) ? installed : stored1;
    stage5_age0 <= age0;
    stage5_age1 <= age1;
    stage5_limit <= limit_next;
    stage5_time <= op_time;
    stage5_hit <= stage4_valid & stage4_sample & hit;
    stage5_cold <= selected[30];
    stage5_live[0] <= stage4_valid & ~stage4_sample & stored0[29] & ~bad0;
    stage5_live[1] <= stage4_valid & ~stage4_sample & stored1[29] & ~bad1;
    stage5_zero[0] <= ~stage4_valid | (~stage4_sample & bad0);
    stage5_zero[1] <= ~stage4_valid | (~stage4_sample & bad1);
    stage5_restamp_parity[0] <= ~(^stored0[28:16] ^ time_parity);
    stage5_restamp_parity[1] <= ~(^stored1[28:16] ^ time_parity);
  end

  always @(posedge bank_clk) begin
    if (stage4_valid & stage4_sample)
      last_sample_time <= op_time;
  end

  // edge 6 bin, budget test, cold rules and write-back
  wire [12:0] stage5_age [0:1];
  wire [1:0]  reach;
  wire [1:0]  saturate;
  wire [1:0]  want;
  wire [1:0]  keep_cold;
  wire [1:0]  accept;
  wire [1:0]  free_slots = 2'd2 - cold_count + {1'b0, cold_valid_reg};

  assign stage5_age[0] = stage5_age0;
  assign stage5_age[1] = stage5_age1;

  assign accept[0] = want[0] & (free_slots != 2'd0);
  assign accept[1] = want[1] & ((free_slots == 2'd2) | ((free_slots == 2'd1) & ~want[0]));

  generate
    for (i = 0; i < 2; i = i + 1) begin : g_entry
      wire [31:0] old_entry = stage5_data[i*32 +: 32];
      wire        sampled   = stage5_hit & (stage5_entry == i);
      wire        cold_next;
      wire [12:0] time_next;
      wire        parity_next;

      assign reach[i]     = (stage5_age[i] >= stage5_limit);
      assign saturate[i]  = stage5_live[i] & (stage5_age[i][12] | (catchup_mode & ~reach[i]));
      assign want[i]      = (stage5_live[i] & report_idle_copy & ~old_entry[30] & (catchup_mode ? saturate[i] : reach[i]))
                          | (sampled & reach[i] & ~stage5_cold);
      assign keep_cold[i] = sampled & reach[i] & stage5_cold;

      assign cold_next   = old_entry[30] | keep_cold[i] | accept[i];
      assign time_next   = saturate[i] ? {~stage5_time[12], stage5_time[11:0]} : old_entry[28:16];
      assign parity_next = old_entry[31] ^ cold_next ^ old_entry[30] ^ (saturate[i] & stage5_restamp_parity[i]);

      assign write_word[i*32 +: 32] = stage5_zero[i] ? 32'd0
                                    : {parity_next, cold_next, old_entry[29], time_next, old_entry[15:0]};
    end
  endgenerate

  // sweep walk
  wire walk_done = (init_write & (walk_word == 8'hff))
                 | (stage5_valid & ~stage5_sample & (stage5_word == 8'hff));

  always @(posedge bank_clk) begin
    if (rst_local) begin
      done_seq <= 1'b0;
      walk_finished <= 1'b0;
      walk_word <= 8'd0;
    end else begin
      if (walk_go)
        walk_word <= walk_word + 8'd1;
      if (walk_done) begin
        done_seq <= pass_seq_copy;
        walk_finished <= 1'b0;
      end else if (walk_go & ~init_mode & (walk_word == 8'hff)) begin
        walk_finished <= 1'b1;
      end
    end
  end

  assign pass_done = ~pass_pending;

  // result buffer
  wire [12:0] hit_age = stage5_entry ? stage5_age1 : stage5_age0;
  wire [5:0]  hit_region = stage5_entry ? stage5_data[47:42] : stage5_data[15:10];
  wire [4:0]  hit_bin = (hit_age == 13'd0) ? 5'd0
                      : hit_age[12] ? 5'd31
                      : shift_copy + {1'b0, top_bit(hit_age[11:0])};

  wire        result_push = stage5_valid & stage5_hit;
  wire [2:0]  result_count_next = result_count + {2'd0, result_push} - {2'd0, result_valid_reg};
  wire        result_send = (result_count_next != 3'd0) & (result_credits != 2'd0);
  wire [RESULT_SLOTS*11-1:0] result_flat;

  generate
    for (i = 0; i < RESULT_SLOTS; i = i + 1) begin : g_result
      reg [10:0] counter;

      always @(posedge bank_clk) begin
        if (result_push & (result_write == i))
          counter <= {hit_region, hit_bin};
      end

      assign result_flat[i*11 +: 11] = counter;
    end
  endgenerate

  always @(posedge bank_clk) begin
    if (rst_local) begin
      result_count <= 3'd0;
      result_read <= 2'd0;
      result_write <= 2'd0;
      result_credits <= XBAR_CREDITS;
      result_valid_reg <= 1'b0;
    end else begin
      result_count <= result_count_next;
      result_read <= result_read + {1'b0, result_valid_reg};
      result_write <= result_write + {1'b0, result_push};
      result_credits <= result_credits - {1'b0, result_send} + {1'b0, result_credit};
      result_valid_reg <= result_send;
    end
  end

  assign result_valid   = result_valid_reg;
  assign result_counter = result_flat[result_read*11 +: 11];

  // cold buffer
  wire [COLD_BITS-1:0] cold_shared = {stage5_time[12:11], stage5_sample & stage5_write, ~stage5_sample, 25'd0};
  wire [COLD_BITS-1:0] cold_record0 = cold_shared | {4'd0, stage5_data[15:0], 1'b0, stage5_word};
  wire [COLD_BITS-1:0] cold_record1 = cold_shared | {4'd0, stage5_data[47:32], 1'b1, stage5_word};
  wire [COLD_BITS-1:0] cold_first = accept[0] ? cold_record0 : cold_record1;

  wire       cold_first_push  = stage5_valid & (accept[0] | accept[1]);
  wire       cold_second_push = stage5_valid & accept[0] & accept[1];
  wire [1:0] cold_count_next  = cold_count + {1'b0, cold_first_push} + {1'b0, cold_second_push}
                              - {1'b0, cold_valid_reg};
  wire       cold_send        = (cold_count_next != 2'd0) & cold_credits;
  wire [2*COLD_BITS-1:0] cold_flat;

  generate
    for (i = 0; i < 2; i = i + 1) begin : g_cold
      reg [COLD_BITS-1:0] record;

      always @(posedge bank_clk) begin
        if (cold_first_push & (cold_write_slot == i))
          record <= cold_first;
        else if (cold_second_push & (cold_write_slot != i))
          record <= cold_record1;
      end

      assign cold_flat[i*COLD_BITS +: COLD_BITS] = record;
    end
  endgenerate

  always @(posedge bank_clk) begin
    if (rst_local) begin
      cold_count <= 2'd0;
      cold_read <= 1'b0;
      cold_write_slot <= 1'b0;
      cold_credits <= 1'b1;
      cold_valid_reg <= 1'b0;
      deferred_reg <= 2'd0;
    end else begin
      cold_count <= cold_count_next;
      cold_read <= cold_read ^ cold_valid_reg;
      cold_write_slot <= cold_write_slot ^ (cold_first_push & ~cold_second_push);
      cold_credits <= (cold_credits & ~cold_send) | cold_credit;
      cold_valid_reg <= cold_send;
      deferred_reg <= stage5_valid ? ({1'b0, want[0] & ~accept[0]} + {1'b0, want[1] & ~accept[1]}) : 2'd0;
    end
  end

  wire [COLD_BITS-1:0] cold_head = cold_read ? cold_flat[2*COLD_BITS-1:COLD_BITS] : cold_flat[COLD_BITS-1:0];

  assign cold_valid = cold_valid_reg;
  assign cold_page  = page_of(cold_head[24:9], cold_head[7:0], cold_head[8]);
  assign cold_cause = cold_head[25];
  assign cold_write = cold_head[26];
  assign cold_epoch = cold_head[28:27];

  assign deferred     = deferred_reg;
  assign parity_error = stage5_error;

  // activity
  wire cold_sample_held = ((cold_count != 2'd0) & ~cold_head[25])
                        | ((cold_count == 2'd2) & ~(cold_read ? cold_flat[25] : cold_flat[COLD_BITS+25]));

  assign busy = ~queue_empty
                  | stage3_valid
                  | stage4_valid
                  | stage5_valid
                  | (result_count != 3'd0)
                  | (result_credits != XBAR_CREDITS)
                  | (cold_count != 2'd0)
                  | ~cold_credits
                  | (deferred_reg != 2'd0)
                  | stage5_error
                  | pass_pending;

  assign sample_busy = ~queue_empty
                     | (samples_in_flight != 2'd0)
                     | (result_count != 3'd0)
                     | cold_sample_held;
  assign queue_high  = queue_high_reg;

endmodule

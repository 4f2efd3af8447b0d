module lr_cold_queue (
  input  wire        clk,
  input  wire        free_clk,
  input  wire        cold_enable,
  input  wire        rst,
  input  wire        reset_now,
  input  wire        scan_en,

  input  wire        push_valid,
  input  wire [33:0] push_data,
  output wire        push_ready,

  output wire        cold_valid,
  input  wire        cold_ready,
  output wire [29:0] cold_page,
  output wire [5:0]  cold_region,
  output wire        cold_cause,
  output wire        cold_write,
  output wire [1:0]  cold_epoch,

  output wire        busy
);

  genvar m;

  reg rst_local;

  always @(posedge clk) begin
    rst_local <= rst;
  end

  // slot pointers, bit 0 picks the macro
  reg [9:0] write_pointer;
  reg [9:0] read_pointer;
  reg       read_pending;
  reg       read_macro;

  // output slot and two spare slots, slot 0 drives the port
  reg [2:0]  slot_valid;
  reg [33:0] slot_record [0:2];
  reg [5:0]  region_copy;

  wire [9:0] stored        = write_pointer - read_pointer;
  wire       storage_empty = (stored == 10'd0);
  wire       storage_full  = stored[9];

  // reads issue from registered state alone, so cold_ready never reaches a
  // macro pin. three slots keep the port at one record a cycle.
  wire [1:0] slots_used = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]} + {1'b0, slot_valid[2]};
  wire       room       = ({1'b0, slots_used} + {2'b00, read_pending}) < 3'd3;
  wire       read_issue = ~rst_local & ~storage_empty & room;

  // the read wins a macro that a push also wants
  wire collide = read_issue & (read_pointer[0] == write_pointer[0]);
  assign push_ready = ~rst_local & ~storage_full & ~collide;

  wire push_accept = push_valid & push_ready;

  wire [33:0] read_data [0:1];

  generate
    for (m = 0; m < 2; m = m + 1) begin : g_macro
      wire read_here  = read_issue & (read_pointer[0] == m);
      wire write_here = push_accept & (write_pointer[0] == m);

      lr_sram_256x34 u_sram (
        .clk         (clk),
        .test_hold   (scan_en),
        .chip_enable (read_here | write_here),
        .write_enable(write_here),
        .address     (read_here ? read_pointer[8:1] : write_pointer[8:1]),
        .write_data  (push_data),
        .read_data   (read_data[m])
      );
    end
  endgenerate

  // both outcomes of cold_ready are formed from registers and the port
  // picks one at the end, to keep its 435 ps input delay off the logic
  wire [33:0] arriving  = read_macro ? read_data[1] : read_data[0];
  wire        pop       = slot_valid[0] & cold_ready;
  wire [2:0]  kept_pop  = {1'b0, slot_valid[2:1]};
  wire [2:0]  fill_pop  = {3{read_pending}} & ~kept_pop & {kept_pop[1:0], 1'b1};
  wire [2:0]  fill_hold = {3{read_pending}} & ~slot_valid & {slot_valid[1:0], 1'b1};

  // Slot 0 and its own copy of the region drive the port and nothing else, so that the
  // outputs leave straight from registers.
  wire        head_load  = pop | fill_hold[0];
  wire [33:0] head_moved = fill_pop[0] ? arriving : slot_record[1];
  wire [33:0] head_next  = pop ? head_moved : arriving;

  // The raw reset empties the output at the first edge that samples it, ahead of the reset tree.
  // The valid bits run on the free clock, since at power-up the cold gate and its enable hold
  // arbitrary values and may pass no edge until the reset has reached the enable register.
  // cold_enable is the gate's own enable, so the bits change exactly at the gated edges.
  always @(posedge free_clk) begin
    if (rst_local | reset_now)
      slot_valid <= 3'd0;
    else if (cold_enable)
      slot_valid <= pop ? (kept_pop | fill_pop) : (slot_valid | fill_hold);
  end

  always @(posedge clk) begin
    if (rst_local) begin
      write_pointer <= 10'd0;
      read_pointer  <= 10'd0;
      read_pending  <= 1'b0;
    end else begin
      if (push_accept)
        write_pointer <= write_pointer + 10'd1;
      if (read_issue)
        read_pointer <= read_pointer + 10'd1;
      read_pending <= read_issue;
    end

    read_macro <= read_pointer[0];

    if (head_load) begin
      slot_record[0] <= head_next;
      region_copy    <= head_next[29:24];
    end

    if (pop)
      slot_record[1] <= fill_pop[1] ? arriving : slot_record[2];
    else if (fill_hold[1])
      slot_record[1] <= arriving;

    // a pop leaves slot 2 empty unless it is filled
    if (pop ? fill_pop[2] : fill_hold[2])
      slot_record[2] <= arriving;
  end

  assign cold_valid  = slot_valid[0];
  assign cold_page   = slot_record[0][29:0];
  assign cold_region = region_copy;
  assign cold_cause  = slot_record[0][30];
  assign cold_write  = slot_record[0][31];
  assign cold_epoch  = slot_record[0][33:32];
  assign busy        = ~storage_empty | read_pending | |slot_valid;

endmodule

// Counter unit: event ports, bank steering, side queues, reset sweep and the four banks.
module coe_counter_unit #(
  parameter NUM_LANES = 8
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    scan_en,
  input  wire                    mbist_active,
  input  wire                    ports_open_in,
  input  wire                    ev0_valid,
  input  wire [31:0]             ev0_data,
  output wire                    ev0_ready,
  input  wire                    ev1_valid,
  input  wire [31:0]             ev1_data,
  output wire                    ev1_ready,
  input  wire [NUM_LANES-1:0]    probe_valid,
  input  wire [NUM_LANES*10-1:0] probe_index,
  output reg  [NUM_LANES-1:0]    probe_ready,
  input  wire                    side_valid,
  input  wire                    side_op,
  input  wire [9:0]              side_index,
  input  wire [31:0]             side_value,
  output reg                     side_ready,
  output reg                     side_rsp_valid,
  output reg  [31:0]             side_rsp_value,
  output wire [3:0]              bc_valid,
  output wire [39:0]             bc_index,
  output wire [127:0]            bc_value,
  output reg                     sweep_done,
  input  wire                    mb_en,
  input  wire                    mb_we,
  input  wire                    mb_re,
  input  wire [7:0]              mb_addr,
  input  wire                    mb_wbit,
  input  wire                    mb_rbit,
  output wire [3:0]              mb_fail
);

  localparam [1:0] KIND_PROBE = 2'b00;
  localparam [1:0] KIND_SET   = 2'b10;

  // EVENT PORTS
  wire        port0_valid;
  wire [31:0] port0_data;
  wire        port0_waited;
  wire        port1_valid;
  wire [31:0] port1_data;
  wire        port1_waited;

  wire        same_bank;
  wire        win0;
  wire        win1;
  wire [3:0]  aged_take;
  wire [3:0]  queue_aged;

  // Stream 0 wins a shared bank unless only stream 1 has already waited.
  assign same_bank = port0_valid & port1_valid & (port0_data[1:0] == port1_data[1:0]);
  assign win0 = !same_bank | port0_waited | !port1_waited;
  assign win1 = !same_bank | (port1_waited & !port0_waited);

  coe_event_port u_port0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ports_open  (ports_open_in),
    .ev_valid    (ev0_valid),
    .ev_data     (ev0_data),
    .ev_ready    (ev0_ready),
    .win         (win0),
    .side_take   (aged_take[port0_data[1:0]]),
    .hold_off    (queue_aged[port0_data[1:0]]),
    .port_valid  (port0_valid),
    .port_data   (port0_data),
    .port_waited (port0_waited)
  );

  coe_event_port u_port1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ports_open  (ports_open_in),
    .ev_valid    (ev1_valid),
    .ev_data     (ev1_data),
    .ev_ready    (ev1_ready),
    .win         (win1),
    .side_take   (aged_take[port1_data[1:0]]),
    .hold_off    (queue_aged[port1_data[1:0]]),
    .port_valid  (port1_valid),
    .port_data   (port1_data),
    .port_waited (port1_waited)
  );

  // RESET SWEEP
  reg        sweep_start;
  reg        sweep_busy;
  reg  [6:0] sweep_addr;

  always @(posedge clk) begin
    if (!rst_n) begin
      sweep_start <= 1'b1;
      sweep_busy <= 1'b0;
      sweep_done <= 1'b0;
      sweep_addr <= 7'd0;
    end else begin
      if (sweep_start & !mbist_active) begin
        sweep_start <= 1'b0;
        sweep_busy <= 1'b1;
      end
      if (sweep_busy) begin
        sweep_addr <= sweep_addr + 7'd1;
      end
      if (sweep_busy & (&sweep_addr)) begin
        sweep_busy <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // LOADER OPERATION
  // One loader operation is taken at a time and its value is kept here until it has run,
  // so the bank queues carry no value field.
  reg         side_hold_valid;
  reg         side_busy;
  reg         side_hold_op;
  reg  [9:0]  side_hold_index;
  reg  [31:0] side_hold_value;

  wire        side_take_in;
  wire        side_busy_next;
  wire [3:0]  side_pushed;
  wire [3:0]  side_done;

  assign side_take_in = side_valid & side_ready;
  assign side_busy_next = side_take_in | (side_busy & !(|side_done));

  always @(posedge clk) begin
    if (!rst_n) begin
      side_hold_valid <= 1'b0;
      side_busy <= 1'b0;
      side_ready <= 1'b0;
    end else begin
      side_hold_valid <= side_take_in | (side_hold_valid & !(|side_pushed));
      side_busy <= side_busy_next;
      side_ready <= sweep_done & !side_busy_next;
    end
  end

  always @(posedge clk) begin
    if (side_take_in) begin
      side_hold_op <= side_op;
      side_hold_index <= side_index;
      side_hold_value <= side_value;
    end
  end

  // LANE PROBES
  // Probes arrive from far lanes, so each is taken straight into its own holding register.
  reg  [NUM_LANES-1:0]    probe_held;
  reg  [NUM_LANES*10-1:0] probe_held_index;

  wire [NUM_LANES-1:0]    probe_take;
  wire [NUM_LANES-1:0]    probe_held_next;
  wire [NUM_LANES*4-1:0]  lane_grant_all;
  reg  [NUM_LANES-1:0]    probe_granted;

  integer bank_number;

  always @(*) begin
    probe_granted = {NUM_LANES{1'b0}};
    for (bank_number = 0; bank_number < 4; bank_number = bank_number + 1) begin
      probe_granted = probe_granted | lane_grant_all[bank_number*NUM_LANES +: NUM_LANES];
    end
  end

  assign probe_take = probe_valid & probe_ready;
  assign probe_held_next = probe_take | (probe_held & ~probe_granted);

  always @(posedge clk) begin
    if (!rst_n) begin
      probe_held <= {NUM_LANES{1'b0}};
      probe_ready <= {NUM_LANES{1'b0}};
    end else begin
      probe_held <= probe_held_next;
      probe_ready <= {NUM_LANES{sweep_done}} & ~probe_held_next;
    end
  end

  genvar l;
  generate
    for (l = 0; l < NUM_LANES; l = l + 1) begin : g_probe
      always @(posedge clk) begin
        if (probe_take[l]) begin
          probe_held_index[l*10 +: 10] <= probe_index[l*10 +: 10];
        end
      end
    end
  endgenerate

  // BANKS
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank

      reg  [NUM_LANES-1:0] lane_request;
      reg  [NUM_LANES-1:0] lane_mask;     // lanes after the last grant
      reg  [7:0]           lane_pick_index;
      reg  [1:0]           queue_count;
      reg  [9:0]           queue_head;    // kind, index[9:2]
      reg  [9:0]           queue_tail;
      reg  [4:0]           queue_age;

      wire                 queue_room;
      wire                 side_wants;
      wire                 side_push;
      wire [NUM_LANES-1:0] lane_open;
      wire [NUM_LANES-1:0] lane_masked;
      wire [NUM_LANES-1:0] lane_grant;
      wire                 probe_push;
      wire                 push;
      wire                 pop;
      wire [9:0]           push_entry;
      wire                 head_load;

      wire                 ev0_here;
      wire                 ev1_here;
      wire                 waited_here;
      wire                 side_go;
      wire                 grant0;
      wire                 grant1;

      wire                 op_valid;
      wire                 op_set;
      wire                 op_clear;
      wire                 op_side;
      wire [7:0]           op_index;
      wire [31:0]          op_operand;
      wire                 bank_side;

      integer k;
      integer m;

      // QUEUE ENTRY
      // The loader operation goes ahead of probes; it is one at a time, so probes are never held long.
      assign queue_room = !queue_count[1];
      assign side_wants = side_hold_valid & (side_hold_index[1:0] == b);
      assign side_push = side_wants & queue_room;
      assign side_pushed[b] = side_push;

      always @(*) begin
        for (k = 0; k < NUM_LANES; k = k + 1) begin
          lane_request[k] = probe_held[k] & (probe_held_index[k*10 +: 2] == b);
        end
      end

      assign lane_open = lane_request & {NUM_LANES{queue_room & !side_wants}};
      assign lane_masked = lane_open & lane_mask;
      assign lane_grant = (|lane_masked) ? (lane_masked & (~lane_masked + 1'b1)) : (lane_open & (~lane_open + 1'b1));
      assign lane_grant_all[b*NUM_LANES +: NUM_LANES] = lane_grant;
      assign probe_push = |lane_grant;

      always @(posedge clk) begin
        if (!rst_n) begin
          lane_mask <= {NUM_LANES{1'b1}};
        end else if (probe_push) begin
          lane_mask <= ~(lane_grant | (lane_grant - 1'b1));
        end
      end

      always @(*) begin
        lane_pick_index = 8'd0;
        for (m = 0; m < NUM_LANES; m = m + 1) begin
          lane_pick_index = lane_pick_index | ({8{lane_grant[m]}} & probe_held_index[m*10+2 +: 8]);
        end
      end

      // SIDE QUEUE
      assign push = side_push | probe_push;
      assign push_entry = side_wants ? {1'b1, side_hold_op, side_hold_index[9:2]} : {KIND_PROBE, lane_pick_index};
      assign pop = side_go;
      assign head_load = (pop & queue_count[1]) | (push & ((queue_count == 2'd0) | pop));

      always @(posedge clk) begin
        if (!rst_n) begin
          queue_count <= 2'd0;
        end else begin
          queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
        end
      end

      always @(posedge clk) begin
        if (head_load) begin
          queue_head <= queue_count[1] ? queue_tail : push_entry;
        end
        if (push & (queue_count == 2'd1) & !pop) begin
          queue_tail <= push_entry;
        end
      end

      // The age counts cycles at the head without the bank and stops at 16.
      always @(posedge clk) begin
        if (!rst_n) begin
          queue_age <= 5'd0;
        end else if (pop | (queue_count == 2'd0)) begin
          queue_age <= 5'd0;
        end else if (!queue_age[4]) begin
          queue_age <= queue_age + 5'd1;
        end
      end

      assign queue_aged[b] = queue_age[4];

      // STEERING
      // An aged operation takes the bank only when no waiting event is there and at most one event is.
      assign ev0_here = port0_valid & (port0_data[1:0] == b);
      assign ev1_here = port1_valid & (port1_data[1:0] == b);
      assign waited_here = (ev0_here & port0_waited) | (ev1_here & port1_waited);
      assign aged_take[b] = queue_aged[b] & !waited_here & !(ev0_here & ev1_here);
      assign side_go = (queue_count != 2'd0) & (aged_take[b] | (!ev0_here & !ev1_here));
      assign grant0 = ev0_here & win0 & !aged_take[b];
      assign grant1 = ev1_here & win1 & !aged_take[b];

      // The sweep runs as a clear op before any port or queue can hold work.
      assign op_valid = side_go | grant0 | grant1 | sweep_busy;
      assign op_set = side_go & (queue_head[9:8] == KIND_SET);
      assign op_clear = sweep_busy;
      assign op_side = side_go & queue_head[9];
      assign op_index = ({8{sweep_busy}} & {sweep_addr, 1'b0})
                      | ({8{side_go}} & queue_head[7:0])
                      | ({8{grant0}} & port0_data[9:2])
                      | ({8{grant1}} & port1_data[9:2]);
      assign op_operand = ({32{op_set}} & side_hold_value)
                        | ({32{grant0}} & {10'd0, port0_data[31:10]})
                        | ({32{grant1}} & {10'd0, port1_data[31:10]});

      coe_counter_bank #(
        .BANK (b)
      ) u_bank (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .op_valid    (op_valid),
        .op_set      (op_set),
        .op_clear    (op_clear),
        .op_side     (op_side),
        .op_word     (op_index[7:1]),
        .op_half     (op_index[0]),
        .op_operand  (op_operand),
        .bc_valid    (bc_valid[b]),
        .bc_index    (bc_index[b*10 +: 10]),
        .bc_value    (bc_value[b*32 +: 32]),
        .bc_side     (bank_side),
        .mb_en       (mb_en),
        .mb_we       (mb_we),
        .mb_re       (mb_re),
        .mb_addr     (mb_addr),
        .mb_wbit     (mb_wbit),
        .mb_rbit     (mb_rbit),
        .mb_fail     (mb_fail[b])
      );

      assign side_done[b] = bc_valid[b] & bank_side;

    end
  endgenerate

  // LOADER RESPONSE
  reg  [31:0] side_done_value;

  integer slot;

  always @(*) begin
    side_done_value = 32'd0;
    for (slot = 0; slot < 4; slot = slot + 1) begin
      side_done_value = side_done_value | ({32{side_done[slot]}} & bc_value[slot*32 +: 32]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      side_rsp_valid <= 1'b0;
    end else begin
      side_rsp_valid <= |side_done;
    end
  end

  always @(posedge clk) begin
    side_rsp_value <= side_done_value;
  end

endmodule

// Engine lane with eight contexts, task fetch, wait arming and a two-entry issue queue.
module coe_lane #(
  parameter LANE_ID = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         mbist_active,
  input  wire [3:0]   bc_valid,
  input  wire [39:0]  bc_index,
  input  wire [127:0] bc_value,
  output wire         probe_valid,
  output wire [9:0]   probe_index,
  input  wire         probe_ready,
  input  wire         tw_valid,
  input  wire [3:0]   tw_lane,
  input  wire [7:0]   tw_addr,
  input  wire         tw_hi,
  input  wire [63:0]  tw_data,
  output reg          tw_done,
  input  wire         start_valid,
  input  wire [3:0]   start_lane,
  input  wire [2:0]   start_ctx,
  input  wire [7:0]   start_first,
  input  wire [7:0]   start_last,
  input  wire         sq_valid,
  input  wire [3:0]   sq_lane,
  input  wire [2:0]   sq_ctx,
  output reg          sr_valid,
  output reg  [63:0]  sr_data,
  output wire         iq_valid,
  output wire [127:0] iq_data,
  input  wire         iq_pop,
  input  wire         mb_en,
  input  wire         mb_we,
  input  wire         mb_re,
  input  wire [7:0]   mb_addr,
  input  wire         mb_wbit,
  input  wire         mb_rbit,
  output wire [1:0]   mb_fail
);

  localparam [3:0] LANE     = LANE_ID;
  localparam [1:0] ST_IDLE  = 2'd0;
  localparam [1:0] ST_RUN   = 2'd1;
  localparam [1:0] ST_WAIT  = 2'd2;
  localparam [1:0] ST_DONE  = 2'd3;
  localparam [3:0] OP_WAIT  = 4'd1;

  integer i;
  integer j;
  integer k;
  integer m;
  integer n;
  integer p;

  // CONTEXT TABLE
  reg  [15:0] state;
  reg  [63:0] task_addr;      // next task to fetch, for WAIT the task after the WAIT
  reg  [63:0] last_addr;
  reg  [7:0]  passed;         // task_addr has moved past last_addr
  reg  [7:0]  woken;          // woken, resume fetch not yet made
  reg  [7:0]  next_known;
  reg  [7:0]  next_wait;
  reg  [7:0]  wait_seen;      // armed at least once since reset

  wire [7:0]   wake;
  wire [79:0]  wait_index;
  wire [255:0] threshold;

  // FETCH STAGE
  reg         fs_fetch;       // task to decode
  reg         fs_credit;      // holds an issue credit
  reg         fs_note;        // only note the opcode
  reg  [2:0]  fs_ctx;
  reg  [7:0]  fs_addr;
  reg         fs_at_last;

  wire [63:0] hi_rdata;
  wire [63:0] lo_rdata;
  wire [3:0]  fs_opcode = hi_rdata[63:60];
  wire        fs_is_wait = fs_opcode == OP_WAIT;
  wire        arm_now  = fs_fetch & fs_is_wait;
  wire        push_now = fs_fetch & ~fs_is_wait;
  wire [7:0]  fs_onehot = 8'b1 << fs_ctx;
  wire [7:0]  arm_onehot = {8{arm_now}} & fs_onehot;
  wire [7:0]  note_onehot = {8{fs_note}} & fs_onehot;
  wire [7:0]  done_onehot = {8{push_now & fs_at_last}} & fs_onehot;
  wire [7:0]  resume_addr = fs_addr + 8'd1;

  // Threshold field replaced by the lane, context and task address. The lane
  // number is a constant of the lane, so the issue queue does not hold it: it
  // is added where the queue is read (LANE_FIELD).
  wire [31:0]  tag = {17'd0, 4'd0, fs_ctx, fs_addr};
  wire [127:0] request = {hi_rdata[63:26], tag, lo_rdata[57:0]};
  localparam [127:0] LANE_FIELD = {38'd0, 17'd0, LANE, 11'd0, 58'd0};

  // START
  wire       start_hit = start_valid & (start_lane == LANE);
  wire [7:0] start_onehot = {8{start_hit}} & (8'b1 << start_ctx);

  // CREDITS
  reg  [1:0] credit;
  reg        pop_q;
  wire       credit_ok = (credit != 2'd0) | pop_q;

  // WRITE BUFFER
  reg         wb_head_valid;
  reg         wb_tail_valid;
  reg  [72:0] wb_head;        // {hi, addr, data}
  reg  [72:0] wb_tail;
  wire        tw_take = tw_valid & (tw_lane == LANE);

  // SCHEDULER
  function [7:0] first_one;
    input [7:0] request_bits;
    integer x;
    integer y;
    begin
      for (x = 0; x < 8; x = x + 1) begin
        first_one[x] = request_bits[x];
        for (y = 0; y < x; y = y + 1) begin
          first_one[x] = first_one[x] & ~request_bits[y];
        end
      end
    end
  endfunction

  reg  [7:0] woken_send;
  reg  [7:0] woken_unknown;
  reg  [7:0] woken_wait;
  reg  [7:0] runnable;
  reg  [7:0] peekable;
  reg  [7:0] at_last;
  reg  [7:0] rr_mask;         // contexts at or after the round-robin pointer

  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      woken_send[i]    = (wake[i] | woken[i]) & ~passed[i] & next_known[i] & ~next_wait[i];
      woken_unknown[i] = (wake[i] | woken[i]) & ~passed[i] & ~next_known[i];
      woken_wait[i]    = (wake[i] | woken[i]) & ~passed[i] & next_known[i] & next_wait[i];
      runnable[i]      = (state[2*i +: 2] == ST_RUN) & ~woken[i] & ~passed[i];
      peekable[i]      = (state[2*i +: 2] == ST_WAIT) & ~passed[i] & ~next_known[i] &
                         ~(fs_note & fs_onehot[i]);
      at_last[i]       = task_addr[8*i +: 8] == last_addr[8*i +: 8];
    end
  end

  // Background choice, from registers only
  wire       fetch_ready = ~mbist_active & credit_ok;
  wire [7:0] run_masked = runnable & rr_mask;
  wire [7:0] run_pick = (|run_masked) ? first_one(run_masked) : first_one(runnable);
  wire       background_run = fetch_ready & ~wb_head_valid & (|runnable);
  wire       background_peek = ~mbist_active & ~wb_head_valid & ~background_run & (|peekable);
  wire [7:0] background_pick = background_run ? run_pick : first_one(peekable);

  // Woken choice
  // The wake bits arrive from the matcher's registers at the start of the cycle, so this
  // side is kept to a tiered priority pick and one AND-OR ahead of the address mux.
  wire       any_woken = |{woken_send, woken_unknown, woken_wait};
  wire [7:0] woken_pick = (|woken_send)    ? first_one(woken_send) :
                          (|woken_unknown) ? first_one(woken_unknown) :
                                             first_one(woken_wait);

  wire       take_woken = fetch_ready & any_woken;
  wire       take_write = wb_head_valid & ~take_woken;
  wire       take_run = background_run & ~any_woken;
  wire       take_peek = background_peek & ~any_woken;
  wire       take_fetch = take_woken | take_run;

  reg  [7:0] woken_addr;
  reg  [7:0] background_addr;
  reg        woken_at_last;
  reg        background_at_last;

  always @* begin
    woken_addr = 8'd0;
    background_addr = 8'd0;
    woken_at_last = 1'b0;
    background_at_last = 1'b0;
    for (j = 0; j < 8; j = j + 1) begin
      woken_addr = woken_addr | ({8{woken_pick[j]}} & task_addr[8*j +: 8]);
      background_addr = background_addr | ({8{background_pick[j]}} & task_addr[8*j +: 8]);
      woken_at_last = woken_at_last | (woken_pick[j] & at_last[j]);
      background_at_last = background_at_last | (background_pick[j] & at_last[j]);
    end
  end

  wire [7:0] pick = take_woken ? woken_pick : background_pick;
  wire [7:0] pick_addr = take_woken ? woken_addr : background_addr;
  wire       pick_at_last = take_woken ? woken_at_last : background_at_last;
  wire [2:0] pick_ctx = {|(pick & 8'hf0), |(pick & 8'hcc), |(pick & 8'haa)};
  wire [7:0] fetch_onehot = {8{take_fetch}} & pick;

  // A fetch of a context whose WAIT arms at this edge is turned into a note of the
  // next opcode, so the woken context can be ranked by what follows the WAIT.
  wire dropped = take_run & (|(run_pick & arm_onehot));

  always @(posedge clk) begin
    if (!rst_n) begin
      fs_fetch <= 1'b0;
      fs_credit <= 1'b0;
      fs_note <= 1'b0;
    end else begin
      fs_fetch <= take_fetch & ~dropped;
      fs_credit <= take_fetch;
      fs_note <= take_peek | dropped;
    end
  end

  always @(posedge clk) begin
    fs_ctx <= pick_ctx;
    fs_addr <= pick_addr;
    fs_at_last <= pick_at_last;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rr_mask <= 8'hff;
    end else if (take_run) begin
      rr_mask <= ~((run_pick << 1) - 8'd1);
    end
  end

  // CONTEXT UPDATE
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= 16'd0;
      passed <= 8'd0;
      woken <= 8'd0;
      next_known <= 8'd0;
      wait_seen <= 8'd0;
    end else begin
      wait_seen <= wait_seen | arm_onehot;
      for (k = 0; k < 8; k = k + 1) begin
        if (start_onehot[k]) begin
          state[2*k +: 2] <= ST_RUN;
          passed[k] <= 1'b0;
          woken[k] <= 1'b0;
          next_known[k] <= 1'b0;
        end else if (arm_onehot[k]) begin
          state[2*k +: 2] <= ST_WAIT;
          passed[k] <= fs_at_last;
          next_known[k] <= 1'b0;
        end else begin
          if (fetch_onehot[k]) begin
            passed[k] <= at_last[k];
          end
          if (wake[k]) begin
            state[2*k +: 2] <= passed[k] ? ST_DONE : ST_RUN;
          end
          if (done_onehot[k]) begin
            state[2*k +: 2] <= ST_DONE;
          end
          woken[k] <= (wake[k] | woken[k]) & ~passed[k] & ~fetch_onehot[k];
          if (note_onehot[k]) begin
            next_known[k] <= 1'b1;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    for (m = 0; m < 8; m = m + 1) begin
      if (start_onehot[m]) begin
        task_addr[8*m +: 8] <= start_first;
        last_addr[8*m +: 8] <= start_last;
      end else if (arm_onehot[m]) begin
        task_addr[8*m +: 8] <= resume_addr;
      end else if (fetch_onehot[m]) begin
        task_addr[8*m +: 8] <= task_addr[8*m +: 8] + 8'd1;
      end
      if (note_onehot[m]) begin
        next_wait[m] <= fs_is_wait;
      end
    end
  end

  // WAKE MATCHER
  coe_wake_matcher #(
    .CONTEXTS (8)
  ) u_matcher (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bc_valid      (bc_valid),
    .bc_index      (bc_index),
    .bc_value      (bc_value),
    .arm           (arm_onehot),
    .arm_index     (hi_rdata[35:26]),
    .arm_threshold ({hi_rdata[25:0], lo_rdata[63:58]}),
    .wake          (wake),
    .wait_index    (wait_index),
    .threshold     (threshold)
  );

  // PROBES
  reg  [7:0] probe_pending;
  reg  [7:0] probe_mask;
  reg        probe_valid_q;
  reg  [9:0] probe_index_q;

  wire       probe_free = ~probe_valid_q | probe_ready;
  wire       probe_load = probe_free & ~mbist_active & (|probe_pending);
  wire [7:0] probe_masked = probe_pending & probe_mask;
  wire [7:0] probe_pick = (|probe_masked) ? first_one(probe_masked) : first_one(probe_pending);
  reg  [9:0] probe_pick_index;

  always @* begin
    probe_pick_index = 10'd0;
    for (n = 0; n < 8; n = n + 1) begin
      probe_pick_index = probe_pick_index | ({10{probe_pick[n]}} & wait_index[10*n +: 10]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      probe_pending <= 8'd0;
      probe_mask <= 8'hff;
      probe_valid_q <= 1'b0;
    end else begin
      probe_pending <= (probe_pending & ~({8{probe_load}} & probe_pick)) | arm_onehot;
      if (probe_load) begin
        probe_mask <= ~((probe_pick << 1) - 8'd1);
        probe_valid_q <= 1'b1;
      end else if (probe_ready) begin
        probe_valid_q <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (probe_load) begin
      probe_index_q <= probe_pick_index;
    end
  end

  assign probe_valid = probe_valid_q;
  assign probe_index = probe_index_q;

  // ISSUE QUEUE
  // iq_pop comes late from the west edge, so it only steers the valid bits and the
  // head's clock gate. Credits return one cycle later from pop_q.
  reg          iq_head_valid;
  reg          iq_tail_valid;
  reg  [127:0] iq_head;
  reg  [127:0] iq_tail;
  wire         iq_head_clk;
  wire         iq_tail_clk;

  coe_clock_gate u_iq_head_gate (
    .clk         (clk),
    .enable      ((iq_pop | ~iq_head_valid) & (push_now | iq_tail_valid)),
    .test_enable (scan_en),
    .gated_clk   (iq_head_clk)
  );

  coe_clock_gate u_iq_tail_gate (
    .clk         (clk),
    .enable      (push_now),
    .test_enable (scan_en),
    .gated_clk   (iq_tail_clk)
  );

  always @(posedge iq_head_clk) begin
    iq_head <= iq_tail_valid ? iq_tail : request;
  end

  always @(posedge iq_tail_clk) begin
    iq_tail <= request;
  end

  wire [1:0] iq_count = {1'b0, iq_head_valid} + {1'b0, iq_tail_valid};
  wire [1:0] iq_count_next = iq_count + {1'b0, push_now} - {1'b0, iq_pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      iq_head_valid <= 1'b0;
      iq_tail_valid <= 1'b0;
      pop_q <= 1'b0;
      credit <= 2'd2;
    end else begin
      iq_head_valid <= iq_count_next != 2'd0;
      iq_tail_valid <= iq_count_next == 2'd2;
      pop_q <= iq_pop;
      credit <= credit + {1'b0, pop_q} + {1'b0, fs_credit & ~push_now} - {1'b0, take_fetch};
    end
  end

  assign iq_valid = iq_head_valid;
  assign iq_data = iq_head | LANE_FIELD;

  // WRITE BUFFER
  wire wb_clk;

  coe_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (tw_take | take_write),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always @(posedge wb_clk) begin
    if (take_write | ~wb_head_valid) begin
      wb_head <= wb_tail_valid ? wb_tail : {tw_hi, tw_addr, tw_data};
    end
    if (tw_take) begin
      wb_tail <= {tw_hi, tw_addr, tw_data};
    end
  end

  wire [1:0] wb_count = {1'b0, wb_head_valid} + {1'b0, wb_tail_valid};
  wire [1:0] wb_count_next = wb_count + {1'b0, tw_take} - {1'b0, take_write};

  always @(posedge clk) begin
    if (!rst_n) begin
      wb_head_valid <= 1'b0;
      wb_tail_valid <= 1'b0;
      tw_done <= 1'b0;
    end else begin
      wb_head_valid <= wb_count_next != 2'd0;
      wb_tail_valid <= wb_count_next == 2'd2;
      tw_done <= take_write;
    end
  end

  // STATUS
  // Wait index and threshold read as zero until the context first arms.
  reg  [63:0] status_word;
  reg  [1:0]  status_state;
  reg  [7:0]  status_addr;
  reg  [41:0] status_wait;
  wire [7:0]  sq_onehot = 8'b1 << sq_ctx;

  always @* begin
    status_state = 2'd0;
    status_addr = 8'd0;
    status_wait = 42'd0;
    status_word = 64'd0;
    for (p = 0; p < 8; p = p + 1) begin
      if (sq_onehot[p]) begin
        status_state = state[2*p +: 2];
        status_addr = task_addr[8*p +: 8] - {7'd0, status_state == ST_WAIT};
        status_wait = {42{wait_seen[p]}} & {wait_index[10*p +: 10], threshold[32*p +: 32]};
        status_word = {status_state, status_addr, last_addr[8*p +: 8], 4'd0, status_wait};
      end
    end
  end

  // Answer one cycle after the query, zero otherwise, because the loader ORs all lanes.
  always @(posedge clk) begin
    if (!rst_n) begin
      sr_valid <= 1'b0;
    end else begin
      sr_valid <= sq_valid & (sq_lane == LANE);
    end
  end

  always @(posedge clk) begin
    if (sq_valid && sq_lane == LANE && status_state != ST_IDLE) begin
      sr_data <= status_word;
    end else begin
      sr_data <= 64'd0;
    end
  end

  // MBIST BUS
  reg       mb_en_q;
  reg       mb_we_q;
  reg       mb_re_q;
  reg [7:0] mb_addr_q;
  reg       mb_wbit_q;
  reg       mb_rbit_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      mb_en_q <= 1'b0;
      mb_we_q <= 1'b0;
      mb_re_q <= 1'b0;
    end else begin
      mb_en_q <= mb_en;
      mb_we_q <= mb_we;
      mb_re_q <= mb_re;
    end
  end

  always @(posedge clk) begin
    mb_addr_q <= mb_addr;
    mb_wbit_q <= mb_wbit;
    mb_rbit_q <= mb_rbit;
  end

  // TASK SRAMS
  wire       write_hi = take_write & wb_head[72];
  wire       write_lo = take_write & ~wb_head[72];
  wire       read_any = take_fetch | take_peek;
  wire [7:0] sram_addr = take_woken    ? woken_addr :
                         wb_head_valid ? wb_head[71:64] :
                                         background_addr;

  wire        lo_ce;
  wire        lo_we;
  wire [7:0]  lo_addr;
  wire [63:0] lo_wdata;
  wire        hi_ce;
  wire        hi_we;
  wire [7:0]  hi_addr;
  wire [63:0] hi_wdata;

  coe_sram_collar #(
    .TWO_PORT  (0),
    .ADDR_BITS (8)
  ) u_lo_collar (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .mb_en   (mb_en_q),
    .mb_we   (mb_we_q),
    .mb_re   (mb_re_q),
    .mb_addr (mb_addr_q),
    .mb_wbit (mb_wbit_q),
    .mb_rbit (mb_rbit_q),
    .f_ren   (read_any | write_lo),
    .f_raddr (sram_addr),
    .f_wen   (write_lo),
    .f_waddr (sram_addr),
    .f_wdata (wb_head[63:0]),
    .f_wmask ({64{1'b1}}),
    .m_ren   (lo_ce),
    .m_raddr (lo_addr),
    .m_wen   (lo_we),
    .m_waddr (),
    .m_wdata (lo_wdata),
    .m_wmask (),
    .m_rdata (lo_rdata),
    .fail    (mb_fail[0])
  );

  coe_task_sram u_lo_sram (
    .clk   (clk),
    .ce    (lo_ce),
    .we    (lo_we),
    .addr  (lo_addr),
    .wdata (lo_wdata),
    .rdata (lo_rdata)
  );

  coe_sram_collar #(
    .TWO_PORT  (0),
    .ADDR_BITS (8)
  ) u_hi_collar (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .mb_en   (mb_en_q),
    .mb_we   (mb_we_q),
    .mb_re   (mb_re_q),
    .mb_addr (mb_addr_q),
    .mb_wbit (mb_wbit_q),
    .mb_rbit (mb_rbit_q),
    .f_ren   (read_any | write_hi),
    .f_raddr (sram_addr),
    .f_wen   (write_hi),
    .f_waddr (sram_addr),
    .f_wdata (wb_head[63:0]),
    .f_wmask ({64{1'b1}}),
    .m_ren   (hi_ce),
    .m_raddr (hi_addr),
    .m_wen   (hi_we),
    .m_waddr (),
    .m_wdata (hi_wdata),
    .m_wmask (),
    .m_rdata (hi_rdata),
    .fail    (mb_fail[1])
  );

  coe_task_sram u_hi_sram (
    .clk   (clk),
    .ce    (hi_ce),
    .we    (hi_we),
    .addr  (hi_addr),
    .wdata (hi_wdata),
    .rdata (hi_rdata)
  );

endmodule

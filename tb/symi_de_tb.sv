// Symi-DE top-level testbench

module symi_de_tb #(
  parameter int NUM_QUEUES = 256
);

  // sizes and address plan
  localparam int QUEUE_SPACE = 512;
  localparam int CONTEXTS = 65536;
  localparam logic [63:0] RING_REGION = 64'h0000_1000_0000_0000;
  localparam logic [63:0] CONTEXT_BASE_A = 64'h0000_0000_4000_0000;
  // Base B lies just below a carry into bit 63, so context addresses carry through every upper bit.
  localparam logic [63:0] CONTEXT_BASE_B = 64'h7FFF_FFFF_FFFF_FF00;
  localparam longint LONG_AGO = -(64'sd1 << 40);
  localparam longint WATCHDOG_CYCLES = 100000;
  localparam int CONFIG_WORDS = 2048;

  // buffer limits at the ports
  // A descriptor leaves the buffer when it is dispatched, so up to four more may sit between the buffer and the port.
  localparam int BUFFER_SLOTS = 64;
  localparam int OUTPUT_PIPELINE = 4;
  localparam int HELD_SLOTS = 8;
  localparam int WAYS = 4;
  localparam int WRITE_AFTER_DISABLE = 24;

  // A disabled queue, or the engine after a context-base packet, presents no read first shown later than this.
  localparam int STOP_WINDOW = 16;

  // packet opcodes
  localparam int OP_DOORBELL = 1;
  localparam int OP_CONTEXT_BASE = 2;
  localparam int OP_WRITE_QUEUE = 3;
  localparam int OP_ENABLE = 4;
  localparam int OP_DISABLE = 5;

  // how the mirror treats a write-queue packet
  localparam logic [1:0] NOTE_RULE = 2'd0;
  localparam logic [1:0] NOTE_DROP = 2'd1;
  localparam logic [1:0] NOTE_APPLY = 2'd2;
  // A late packet is taken however soon it follows the disable, and the stop checks judge what comes next.
  localparam logic [1:0] NOTE_LATE = 2'd3;

  // clocks and resets
  real clk_period = 1.149;
  real host_stretch = 0.0;
  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_rst_n = 1'b0;

  // doorbell stream
  logic db_valid = 1'b0;
  logic db_ready;
  logic [63:0] db_data = 64'd0;
  logic db_last = 1'b0;

  // DMA read port
  logic dma_req_valid;
  logic dma_req_ready = 1'b0;
  logic [63:0] dma_req_addr;
  logic [1:0] dma_req_count;
  logic [5:0] dma_req_tag;
  logic dma_rsp_valid = 1'b0;
  logic dma_rsp_ready;
  logic [255:0] dma_rsp_data = 256'd0;
  logic [5:0] dma_rsp_tag = 6'd0;
  logic dma_rsp_last = 1'b0;
  logic dma_rsp_err = 1'b0;

  // context port
  logic ctx_req_valid;
  logic ctx_req_ready = 1'b0;
  logic ctx_req_write;
  logic [63:0] ctx_req_addr;
  logic [127:0] ctx_req_data;
  logic ctx_rsp_valid = 1'b0;
  logic ctx_rsp_ready;
  logic [127:0] ctx_rsp_data = 128'd0;

  // descriptor output and completions
  logic tx_desc_valid;
  logic tx_desc_ready = 1'b0;
  logic [255:0] tx_desc_data;
  logic tx_desc_last;
  logic tx_cpl_valid = 1'b0;
  logic tx_cpl_ready;
  logic [63:0] tx_cpl_data = 64'd0;

  logic [15:0] scan_out;

  symi_de dut (
    .clk           (clk),
    .host_clk      (host_clk),
    .rst_n         (rst_n),
    .host_rst_n    (host_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .db_valid      (db_valid),
    .db_ready      (db_ready),
    .db_data       (db_data),
    .db_last       (db_last),
    .dma_req_valid (dma_req_valid),
    .dma_req_ready (dma_req_ready),
    .dma_req_addr  (dma_req_addr),
    .dma_req_count (dma_req_count),
    .dma_req_tag   (dma_req_tag),
    .dma_rsp_valid (dma_rsp_valid),
    .dma_rsp_ready (dma_rsp_ready),
    .dma_rsp_data  (dma_rsp_data),
    .dma_rsp_tag   (dma_rsp_tag),
    .dma_rsp_last  (dma_rsp_last),
    .dma_rsp_err   (dma_rsp_err),
    .ctx_req_valid (ctx_req_valid),
    .ctx_req_ready (ctx_req_ready),
    .ctx_req_write (ctx_req_write),
    .ctx_req_addr  (ctx_req_addr),
    .ctx_req_data  (ctx_req_data),
    .ctx_rsp_valid (ctx_rsp_valid),
    .ctx_rsp_ready (ctx_rsp_ready),
    .ctx_rsp_data  (ctx_rsp_data),
    .tx_desc_valid (tx_desc_valid),
    .tx_desc_ready (tx_desc_ready),
    .tx_desc_data  (tx_desc_data),
    .tx_desc_last  (tx_desc_last),
    .tx_cpl_valid  (tx_cpl_valid),
    .tx_cpl_ready  (tx_cpl_ready),
    .tx_cpl_data   (tx_cpl_data)
  );

  // core clock from +period_ns
  // Split the period into two whole picoseconds, so that 1.149 ns does not round to 1.150 ns.
  real clk_low_half;
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.149;
    clk_low_half = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_low_half);
      clk = 1'b1;
      #(clk_period - clk_low_half);
      clk = 1'b0;
    end
  end

  // host clock, 2.0 ns, with a stretchable low phase to move its phase
  initial begin
    #0.37;
    forever begin
      host_clk = 1'b1;
      #1.0;
      host_clk = 1'b0;
      #(1.0 + host_stretch);
      host_stretch = 0.0;
    end
  end

  // run state
  string test_name = "workload";
  bit failed = 1'b0;
  longint cycle = 0;
  longint host_cycle = 0;

  // stimulus knobs
  int rt_min = 20;
  int rt_max = 40;
  bit rt_exact = 1'b0;
  int reorder_mode = 0;
  int dma_ready_pct = 100;
  int ctx_ready_pct = 100;
  int tx_ready_pct = 100;
  int db_gap_pct = 0;
  int ctx_latency = 20;
  int cpl_min = 10;
  int cpl_max = 40;
  int err_pct = 0;

  // random numbers, independent of the simulator's seed
  logic [63:0] rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [31:0] random32();
    logic [63:0] value;
    rng_state = rng_state + 64'h9E37_79B9_7F4A_7C15;
    value = mix64(rng_state);
    return value[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] span;
    if (high <= low)
      return low;
    span = 32'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 32'd100) < percent;
  endfunction

  // host descriptor bytes, context words
  function automatic logic [511:0] descriptor_bytes(int queue, logic [15:0] index, int epoch);
    logic [511:0] value;
    for (int word = 0; word < 8; word++)
      value[word*64 +: 64] = mix64({8'(word), 8'(epoch), 16'(queue), index, 16'hC0DE} + 64'h1234_5678_9ABC_DEF1);
    return value;
  endfunction

  function automatic logic [103:0] destination_fields(int ctx);
    logic [63:0] low;
    logic [63:0] high;
    low = mix64({32'h0DE5_7000, 32'(ctx)});
    high = mix64({32'h0DE5_7001, 32'(ctx)});
    return {high[39:0], low};
  endfunction

  // Some contexts start a few numbers short of the 24-bit wrap to exercise it.
  function automatic logic [23:0] first_sequence(int ctx, logic [63:0] base);
    logic [63:0] value;
    value = mix64(base ^ 64'(ctx) ^ 64'h5EC0_0000_0000_0000);
    if (ctx % 5 == 0)
      return {20'hFFFFF, value[3:0]};
    return value[23:0];
  endfunction

  function automatic logic [63:0] ring_base(int queue, int epoch);
    return RING_REGION + (64'(epoch) << 30) + (64'(queue) << 21);
  endfunction

  // one fetched descriptor, from its DMA request until it leaves
  typedef struct packed {
    logic        first_beat;
    logic        arrived;
    logic [3:0]  epoch;
    logic [15:0] dest;
    logic [15:0] index;
    logic        after_base;
    logic [15:0] base_gap;
    logic [63:0] table_base;
  } fetched_t;

  // queue state as the packets sent so far define it
  bit          q_configured [QUEUE_SPACE];
  bit          q_enabled [QUEUE_SPACE];
  logic [63:0] q_base [QUEUE_SPACE];
  int          q_size [QUEUE_SPACE];
  int          q_dest [QUEUE_SPACE];
  int          q_epoch [QUEUE_SPACE];
  logic [15:0] q_producer [QUEUE_SPACE];
  logic [15:0] q_release [QUEUE_SPACE];
  logic [15:0] q_fetch [QUEUE_SPACE];
  logic [15:0] q_arrived [QUEUE_SPACE];
  logic [15:0] q_out [QUEUE_SPACE];
  int          q_reads [QUEUE_SPACE];
  fetched_t    q_fetched [QUEUE_SPACE][$];
  int          old_fetched = 0;
  longint      q_disabled_at [QUEUE_SPACE];
  longint      q_written_at [QUEUE_SPACE];
  longint      q_presented_at [QUEUE_SPACE];

  // ring of each queue before its last write-queue packet
  bit          old_valid [QUEUE_SPACE];
  logic [63:0] old_base [QUEUE_SPACE];
  int          old_size [QUEUE_SPACE];
  int          old_dest [QUEUE_SPACE];
  int          old_epoch [QUEUE_SPACE];
  logic [15:0] old_fetch [QUEUE_SPACE];
  logic [15:0] old_producer [QUEUE_SPACE];
  logic [63:0] context_base_seen = 64'd0;
  logic [63:0] sw_context_base = 64'd0;

  // software side of each queue
  logic [63:0] sw_base [QUEUE_SPACE];
  int          sw_size [QUEUE_SPACE];
  int          sw_epoch [QUEUE_SPACE];
  int          sw_dest [QUEUE_SPACE];
  logic [15:0] sw_producer [QUEUE_SPACE];
  bit          sw_disable_sent [QUEUE_SPACE];
  bit          dma_freeze [QUEUE_SPACE];

  // memories of the neighbours
  logic [511:0] host_memory [longint];
  logic [127:0] context_memory [longint];
  logic [1:0]   error_marks [longint];

  // per-context checks
  logic [23:0] expected_sequence [CONTEXTS];
  bit          sequence_known [CONTEXTS];
  bit          context_filled [CONTEXTS];
  int          context_pending [CONTEXTS];
  int          context_buffered [CONTEXTS];
  longint      completion_last_due [CONTEXTS];
  bit          completion_hold [CONTEXTS];
  int          contexts_used [$];
  bit          context_listed [CONTEXTS];
  bit          context_resident [CONTEXTS];
  bit          context_idle_seen [CONTEXTS];
  logic [63:0] context_table [CONTEXTS];

  // pending indices in use
  bit pending_busy [256];
  int pending_dest [256];
  int pending_total = 0;

  // totals
  longint released_total = 0;
  longint out_total = 0;
  longint fetched_total = 0;
  longint out_since_reset = 0;
  int     live_peak = 0;
  int     buffered_now = 0;
  int     buffered_peak = 0;
  int     held_peak = 0;
  int     held_set_peak = 0;
  longint same_queue_reorders = 0;
  int     last_out_queue = -1;
  longint fills_total = 0;
  longint writebacks_total = 0;
  longint dropped_packets = 0;
  int max_round_trip = 0;
  int min_round_trip = 1 << 30;
  longint response_stalls = 0;
  longint request_throttled = 0;
  longint response_busy = 0;
  longint round_trip_watch_after = 0;
  longint max_completion_delay = 0;
  real beat0_times [$];
  longint fill_cycles [$];
  int writeback_contexts [$];
  int fill_contexts [$];

  // completion released a set time after a marked doorbell
  int     cpl_release_delay = -1;
  int     cpl_release_dest = 0;
  longint cpl_release_at = 0;
  longint cpl_accept_cycle = 0;
  longint mark_beat_cycle = 0;

  // latency probe
  bit  mark_armed = 1'b0;
  bit  mark_done = 1'b0;
  real mark_time = 0.0;
  int  latency_worst = 0;
  int  latency_last = 0;

  // fail with detail and end the run
  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, %0.3f ns, core cycle %0d)", message, test_name, $realtime, cycle);
      $finish;
    end
  endfunction

  // reset monitors

  int core_low_edges = 0;
  int core_high_edges = 0;
  int host_low_edges = 0;
  int host_high_edges = 0;
  int core_low_host_edges = 0;
  int core_high_host_edges = 0;
  int host_rise_edges = 0;
  int core_rise_host_edges = 0;
  bit host_accept_awaited = 1'b0;
  bit core_accept_awaited = 1'b0;
  int host_accept_after_rise = -1;
  int core_accept_after_rise = -1;

  // core reset sequence, counted from the fall of rst_n in both clocks
  int  core_sequence_edges = 0;
  bit  core_fall_active = 1'b0;
  int  core_fall_host_edges = 0;
  bit  db_closed_seen = 1'b0;
  bit  core_void = 1'b0;
  bit  host_fall_active = 1'b0;
  int  host_fall_edges = 0;
  bit  host_closed_seen = 1'b1;
  int  db_closed_at_edge = 0;
  int  core_pulses = 0;
  int  host_pulses = 0;

  // The internal reset asserts by the third edge after the port falls, so outputs are judged from the
  // fourth edge on, and up to the first edge after the port rises.
  function automatic bit core_in_reset_window();
    return (!rst_n && core_low_edges >= 4) || (rst_n && core_high_edges == 1 && core_low_edges >= 4);
  endfunction

  // The core leaves reset only after the host side has answered, and the host side closes db_ready before it
  // clears anything, so the core is still in reset until db_ready has been seen low. This also covers a pulse
  // that a single edge samples.
  function automatic bit core_guard_window();
    return core_sequence_edges >= 4 &&
           (!rst_n || core_high_edges <= 1 || (core_fall_active && !db_closed_seen && core_fall_host_edges < 9));
  endfunction

  function automatic bit host_in_reset_window();
    return (!host_rst_n && host_low_edges >= 4) || (host_rst_n && host_high_edges == 1 && host_low_edges >= 4);
  endfunction

  // db_ready must be low from the eighth host edge after rst_n falls, so it is judged at the ninth edge on.
  function automatic bit core_reset_seen_by_host();
    return (!rst_n && core_low_host_edges >= 9) || (rst_n && core_high_host_edges == 1 && core_low_host_edges >= 9);
  endfunction

  // Words taken from the fall of rst_n until db_ready closes are lost with the FIFO, so the mirror skips them.
  always @(negedge rst_n) if ($realtime > 0.0) begin
    core_fall_active = 1'b1;
    core_fall_host_edges = 0;
    db_closed_seen = 1'b0;
    core_void = 1'b1;
    core_pulses++;
  end

  always @(posedge rst_n) begin
    core_rise_host_edges = 0;
    core_accept_awaited = 1'b1;
    core_accept_after_rise = -1;
  end

  always @(negedge host_rst_n) if ($realtime > 0.0) begin
    host_fall_active = 1'b1;
    host_fall_edges = 0;
    host_closed_seen = 1'b0;
    host_pulses++;
  end

  always @(posedge host_rst_n) begin
    host_rise_edges = 0;
    host_accept_awaited = 1'b1;
    host_accept_after_rise = -1;
  end

  // doorbell stream driver and packet mirror

  // word = {mark, note[1:0], last, data}
  logic [67:0] db_queue [$];
  logic [67:0] db_shown = 68'd0;
  logic [63:0] packet_header = 64'd0;
  logic [63:0] packet_second = 64'd0;
  logic [1:0]  packet_note = 2'd0;
  int          packet_words = 0;

  function automatic int packet_length(int opcode);
    case (opcode)
      OP_DOORBELL, OP_ENABLE, OP_DISABLE: return 1;
      OP_CONTEXT_BASE, OP_WRITE_QUEUE: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic bit ahead16(logic [15:0] later, logic [15:0] earlier);
    logic [15:0] gap;
    gap = later - earlier;
    return gap != 16'd0 && gap < 16'h8000;
  endfunction

  function automatic void release_to(int queue, logic [15:0] index);
    logic [15:0] moved;
    moved = index - q_release[queue];
    if (moved != 16'd0 && moved < 16'h8000) begin
      released_total += longint'(moved);
      q_release[queue] = index;
    end
  endfunction

  function automatic void apply_packet(logic [63:0] header, logic [63:0] second, int words, logic [1:0] note);
    int opcode;
    int queue;
    logic [15:0] index;
    logic [63:0] base;
    int size_code;
    opcode = int'(header[63:60]);
    if (packet_length(opcode) == 0 || packet_length(opcode) != words) begin
      dropped_packets++;
      return;
    end
    if (opcode == OP_CONTEXT_BASE) begin
      if (base_pending)
        fail("bench sequence: context-base packet while another is waiting");
      base_pending = 1'b1;
      base_next = {second[63:4], 4'd0};
      base_accepted_at = cycle;
      base_drained_ever = 1'b0;
      base_drained_now = 1'b0;
      for (int number = 0; number < QUEUE_SPACE; number++)
        base_snapshot[number] = q_producer[number];
      return;
    end
    queue = int'(header[40:32]);
    if (queue >= NUM_QUEUES) begin
      dropped_packets++;
      return;
    end
    case (opcode)
      OP_DOORBELL: begin
        index = header[15:0];
        q_producer[queue] = index;
        if (!header[56])
          release_to(queue, index);
        else if (16'(index - q_release[queue]) > 16'd15 && 16'(index - q_release[queue]) < 16'h8000)
          release_to(queue, index - 16'd15);
        record_indices(queue, 1'b0);
      end
      OP_WRITE_QUEUE: begin
        if (note == NOTE_DROP || ((note == NOTE_RULE || note == NOTE_LATE) && q_enabled[queue])) begin
          dropped_packets++;
          return;
        end
        if (note != NOTE_LATE && (q_enabled[queue] || cycle - q_disabled_at[queue] < WRITE_AFTER_DISABLE))
          fail($sformatf("bench sequence: write-queue to queue %0d while enabled (%0b) or %0d cycles after its disable", queue,
                         q_enabled[queue], cycle - q_disabled_at[queue]));

        // Reads in flight keep their ring index and destination, so their descriptors stay listed.
        foreach (q_fetched[queue][position])
          if (!ahead16(q_release[queue], q_fetched[queue][position].index) && q_fetched[queue][position].epoch == 4'(q_epoch[queue]))
            fail($sformatf("bench sequence: write-queue to queue %0d with held descriptor %0d fetched", queue,
                           q_fetched[queue][position].index));
        old_fetched += q_fetched[queue].size();
        if (ahead16(q_release[queue], q_fetch[queue]))
          released_total -= longint'(16'(q_release[queue] - q_fetch[queue]));

        // keep the old ring, which a read already presented may still use
        old_valid[queue] = q_configured[queue];
        old_base[queue] = q_base[queue];
        old_size[queue] = q_size[queue];
        old_dest[queue] = q_dest[queue];
        old_epoch[queue] = q_epoch[queue];
        old_fetch[queue] = q_fetch[queue];
        old_producer[queue] = q_producer[queue];
        q_written_at[queue] = cycle;
        if (queue == probe_queue) begin
          probe_taken = 1'b0;
          probe_leaks = 0;
        end
        base = {second[41:0], 6'd0};
        size_code = int'(second[45:42]);
        q_configured[queue] = 1'b1;
        q_base[queue] = base;
        q_size[queue] = 1 << (size_code == 0 ? 1 : size_code);
        q_dest[queue] = int'(second[61:46]);
        q_epoch[queue] = int'(base[33:30]);
        q_producer[queue] = 16'd0;
        q_release[queue] = 16'd0;
        q_fetch[queue] = 16'd0;
        q_arrived[queue] = 16'd0;
        q_out[queue] = 16'd0;
        record_indices(queue, 1'b1);
      end
      OP_ENABLE: q_enabled[queue] = 1'b1;
      OP_DISABLE: begin
        if (q_enabled[queue])
          q_disabled_at[queue] = cycle;
        q_enabled[queue] = 1'b0;
        release_to(queue, q_producer[queue]);
        record_indices(queue, 1'b0);
      end
      default: ;
    endcase
  endfunction

  function automatic void mirror_word(logic [67:0] word);
    if (packet_words == 0) begin
      packet_header = word[63:0];
      packet_note = word[66:65];
    end else begin
      packet_note |= word[66:65];
      if (packet_words == 1)
        packet_second = word[63:0];
    end
    packet_words++;
    if (word[67]) begin
      mark_time = $realtime;
      mark_armed = 1'b1;
      mark_done = 1'b0;
      if (cpl_release_delay >= 0) begin
        cpl_release_at = cycle + longint'(cpl_release_delay);
        cpl_release_delay = -1;
      end
    end
    if (word[64]) begin
      apply_packet(packet_header, packet_second, packet_words, packet_note);
      packet_words = 0;
    end
  endfunction

  always @(posedge host_clk) begin
    host_cycle = host_cycle + 1;

    // track both resets in host edges
    if (!host_rst_n) begin
      host_low_edges++;
      host_high_edges = 0;
      packet_words = 0;
    end else begin
      host_high_edges++;
      if (host_high_edges > 1)
        host_low_edges = 0;
    end
    if (!rst_n) begin
      core_low_host_edges++;
      core_high_host_edges = 0;
    end else begin
      core_high_host_edges++;
      if (core_high_host_edges > 1)
        core_low_host_edges = 0;
    end

    // count host edges since each reset rose, for the first word taken after it
    host_rise_edges++;
    core_rise_host_edges++;

    // db_ready closes within eight host edges of rst_n falling, however short the pulse
    if (core_fall_active) begin
      core_fall_host_edges++;
      if (db_ready === 1'b0 && !db_closed_seen) begin
        db_closed_seen = 1'b1;
        db_closed_at_edge = core_fall_host_edges;
        core_void = 1'b0;
        packet_words = 0;
      end
      if (core_fall_host_edges == 9 && !db_closed_seen)
        fail("db_ready not closed within eight host_clk edges of rst_n falling");
      if (core_fall_host_edges >= 9 && rst_n)
        core_fall_active = 1'b0;
    end

    // The host side closes by the third edge of its own reset and cannot have left it by the fourth.
    if (host_fall_active) begin
      host_fall_edges++;
      if (db_ready === 1'b0)
        host_closed_seen = 1'b1;
      if (host_fall_edges == 4 && db_ready !== 1'b0)
        fail($sformatf("db_ready high on the fourth host_clk edge after host_rst_n fell (%0d edges sampled it low)", host_low_edges));
      if (host_fall_edges >= 4 && host_rst_n)
        host_fall_active = 1'b0;
    end

    // db_ready low while either reset is in effect
    if (host_in_reset_window() && db_ready !== 1'b0)
      fail("db_ready high while the host domain is in reset");
    if (core_reset_seen_by_host() && db_ready !== 1'b0)
      fail("db_ready high while the core reset is in effect");

    // take an accepted word
    if (db_valid && db_ready) begin
      if (host_accept_awaited && host_rst_n && host_closed_seen) begin
        host_accept_after_rise = host_rise_edges;
        host_accept_awaited = 1'b0;
      end
      if (core_accept_awaited && rst_n && !core_void) begin
        core_accept_after_rise = core_rise_host_edges;
        core_accept_awaited = 1'b0;
      end
      if (!core_void)
        mirror_word(db_shown);
      void'(db_queue.pop_front());
    end

    // a word offered through either reset is taken within 16 host edges of its rise
    if (host_accept_awaited && host_rise_edges == 17) begin
      if (db_valid)
        fail("word offered through host_rst_n not taken within 16 host_clk edges of its rise");
      host_accept_awaited = 1'b0;
    end
    if (core_accept_awaited && core_rise_host_edges == 17) begin
      if (db_valid)
        fail("word offered through rst_n not taken within 16 host_clk edges of its rise");
      core_accept_awaited = 1'b0;
    end

    // present the next word, with gaps only between words
    if (db_queue.size() > 0 && (db_valid && !db_ready || !(db_gap_pct > 0 && chance(db_gap_pct)))) begin
      db_shown = db_queue[0];
      db_valid <= 1'b1;
      db_data <= db_shown[63:0];
      db_last <= db_shown[64];
    end else begin
      db_valid <= 1'b0;
      db_data <= {random32(), random32()};
      db_last <= random32() % 2 == 0;
    end
  end

  // core-side neighbours and scoreboard

  // DMA reads by tag
  bit          read_live [64];
  int          read_queue [64];
  logic [15:0] read_index [64];
  int          read_count [64];
  logic [63:0] read_address [64];
  int          read_epoch [64];
  longint      read_issued [64];
  longint      read_first_due [64];
  bit          read_frozen [64];
  int          live_reads = 0;
  int          response_tag = -1;
  int          response_beat = 0;
  longint      dma_slot_free = 0;

  // read on the request port, from its first cycle until it is taken
  bit          present_active = 1'b0;
  longint      present_since = 0;
  logic [63:0] present_address = 64'd0;
  logic [1:0]  present_count = 2'd0;
  logic [5:0]  present_tag = 6'd0;
  bit          present_after_base = 1'b0;
  longint      present_base_gap = 0;
  logic [63:0] present_table_base = 64'd0;

  // stop checks, which fail at once, or count against one queue for the window probe
  bit          stop_checks = 1'b0;
  bit          stop_probe = 1'b0;
  int          probe_queue = -1;
  bit          probe_taken = 1'b0;
  int          probe_leaks = 0;

  // queue whose reads of the current ring must start at the fetch index that its write-queue packet cleared
  int          rewind_queue = -1;

  // In exact mode every read's last beat comes exactly rt_max cycles after its request. A request is taken
  // only when its beats fit behind those already scheduled, assuming four descriptors unless one is shown.
  function automatic bit dma_slot_open();
    int count;
    count = dma_req_valid === 1'b1 && dma_req_ready !== 1'b1 ? int'(dma_req_count) + 1 : 4;
    return dma_slot_free <= cycle + 1 + longint'(rt_max - 2 * count);
  endfunction

  // context base change: pending from the packet until the engine is seen on the new table
  bit          base_pending = 1'b0;
  logic [63:0] base_next = 64'd0;
  longint      base_accepted_at = 0;
  bit          base_drained_ever = 1'b0;
  bit          base_drained_now = 1'b0;
  longint      base_drained_since = 0;
  logic [15:0] base_snapshot [QUEUE_SPACE];
  bit          context_dirty [CONTEXTS];
  int          dirty_total = 0;
  int          base_writebacks_old = 0;
  localparam int BASE_APPLY_CYCLES = 300;
  localparam int BASE_WRITEBACK_CYCLES = 2000;

  // index states of each queue that the engine may still be acting on
  typedef struct packed {
    longint      at;
    logic [15:0] producer;
    logic [15:0] release_index;
  } index_state_t;
  localparam int HISTORY_CYCLES = 64;
  index_state_t q_history [QUEUE_SPACE][$];

  function automatic void record_indices(int queue, bit restart);
    index_state_t state;
    if (restart)
      q_history[queue].delete();
    state.at = cycle;
    state.producer = q_producer[queue];
    state.release_index = q_release[queue];
    q_history[queue].push_back(state);
    while (q_history[queue].size() > 1 && !base_pending && q_history[queue][1].at < cycle - HISTORY_CYCLES)
      void'(q_history[queue].pop_front());
  endfunction


  // context fill in flight
  bit          fill_busy = 1'b0;
  bit          fill_showing = 1'b0;
  longint      fill_due = 0;
  int          fill_ctx = 0;
  logic [127:0] fill_data = 128'd0;

  // descriptor output
  bit          tx_second = 1'b0;
  logic [255:0] tx_beat0 = 256'd0;

  // completions waiting: {bogus, due[47:0], index[7:0], dest[15:0]}
  logic [72:0] completion_list [$];
  logic [72:0] bogus_list [$];
  bit          completion_showing = 1'b0;
  logic [72:0] completion_shown = 73'd0;
  int          completion_position = 0;
  bit          completion_from_bogus = 1'b0;

  function automatic logic [63:0] context_word_address(logic [63:0] base, int ctx);
    return base + (64'(ctx) << 4);
  endfunction

  function automatic logic [127:0] context_read(logic [63:0] address);
    if (context_memory.exists(address >> 4))
      return context_memory[address >> 4];
    return 128'd0;
  endfunction

  // Contexts are created in memory when a queue is bound to them, at the base in use.
  function automatic void context_prepare(logic [63:0] base, int ctx);
    logic [63:0] address;
    address = context_word_address(base, ctx);
    if (!context_memory.exists(address >> 4))
      context_memory[address >> 4] = {destination_fields(ctx), first_sequence(ctx, base)};
    if (!context_listed[ctx]) begin
      context_listed[ctx] = 1'b1;
      contexts_used.push_back(ctx);
    end
  endfunction

  function automatic longint error_key(int queue, logic [15:0] index, int epoch);
    return (longint'(epoch) << 32) | (longint'(queue) << 16) | longint'(index);
  endfunction

  // held descriptors that have arrived and not left
  function automatic int held_buffered_total();
    int total;
    total = 0;
    for (int queue = 0; queue < QUEUE_SPACE; queue++)
      foreach (q_fetched[queue][position])
        if (q_fetched[queue][position].first_beat && q_fetched[queue][position].epoch == 4'(q_epoch[queue]) &&
            !ahead16(q_release[queue], q_fetched[queue][position].index))
          total++;
    return total;
  endfunction

  // Every context with a held descriptor fetched and not yet released marks its way held, and a held
  // fetch never takes the last way of a set that is not marked, so at most three such contexts share a set.
  function automatic int held_contexts_in_set(int set);
    int listed [$];
    int ctx;
    bit seen;
    for (int queue = 0; queue < QUEUE_SPACE; queue++)
      foreach (q_fetched[queue][position]) begin
        ctx = int'(q_fetched[queue][position].dest);
        if (ctx % 32 == set && q_fetched[queue][position].epoch == 4'(q_epoch[queue]) &&
            !ahead16(q_release[queue], q_fetched[queue][position].index)) begin
          seen = 1'b0;
          foreach (listed[number])
            if (listed[number] == ctx)
              seen = 1'b1;
          if (!seen)
            listed.push_back(ctx);
        end
      end
    return listed.size();
  endfunction

  // hold back the responses of reads in flight
  function automatic void freeze_reads(int queue);
    for (int tag = 0; tag < 64; tag++)
      if (read_live[tag] && read_queue[tag] == queue)
        read_frozen[tag] = 1'b1;
  endfunction

  function automatic void thaw_reads();
    for (int tag = 0; tag < 64; tag++)
      read_frozen[tag] = 1'b0;
  endfunction

  // forget everything the core held
  function automatic void core_models_reset();
    thaw_reads();
    for (int tag = 0; tag < 64; tag++)
      read_live[tag] = 1'b0;
    live_reads = 0;
    response_tag = -1;
    fill_busy = 1'b0;
    fill_showing = 1'b0;
    tx_second = 1'b0;
    completion_list.delete();
    bogus_list.delete();
    completion_showing = 1'b0;
    for (int index = 0; index < 256; index++)
      pending_busy[index] = 1'b0;
    pending_total = 0;
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      context_dirty[ctx] = 1'b0;
      sequence_known[ctx] = 1'b0;
      context_filled[ctx] = 1'b0;
      context_resident[ctx] = 1'b0;
      context_idle_seen[ctx] = 1'b1;
      context_pending[ctx] = 0;
      context_buffered[ctx] = 0;
      completion_last_due[ctx] = 0;
    end
    for (int queue = 0; queue < QUEUE_SPACE; queue++) begin
      q_configured[queue] = 1'b0;
      q_enabled[queue] = 1'b0;
      q_producer[queue] = 16'd0;
      q_release[queue] = 16'd0;
      q_fetch[queue] = 16'd0;
      q_arrived[queue] = 16'd0;
      q_out[queue] = 16'd0;
      q_reads[queue] = 0;
      q_fetched[queue].delete();
      q_history[queue].delete();
      q_disabled_at[queue] = LONG_AGO;
      q_written_at[queue] = LONG_AGO;
      q_presented_at[queue] = LONG_AGO;
      old_valid[queue] = 1'b0;
    end
    present_active = 1'b0;
    dirty_total = 0;
    base_pending = 1'b0;
    dma_slot_free = 0;
    old_fetched = 0;
    error_marks.delete();
    released_total = out_total;
    context_base_seen = 64'd0;
    out_since_reset = 0;
    buffered_now = 0;
    mark_armed = 1'b0;
  endfunction

  // DMA request checks
  function automatic void dma_request();
    int queue;
    int count;
    int slot;
    int tag;
    int ctx;
    int held_contexts;
    logic [15:0] available;
    logic [15:0] beyond;
    tag = int'(dma_req_tag);
    count = int'(dma_req_count) + 1;
    queue = int'(dma_req_addr[29:21]);
    if (dma_req_addr[5:0] != 6'd0)
      fail($sformatf("DMA address %h not 64-byte aligned", dma_req_addr));
    if (read_live[tag])
      fail($sformatf("DMA tag %0d reused while its read is in flight", tag));
    if (live_reads >= 64)
      fail("a 65th DMA read in flight");

    // The stop checks judged this read when it was first presented, so a read of the old ring is recorded here.
    if (stop_checks && old_valid[queue] && old_epoch[queue] != q_epoch[queue] && int'(dma_req_addr[33:30]) == old_epoch[queue]) begin
      old_ring_request(queue, tag, count);
      return;
    end
    if (!q_configured[queue] || dma_req_addr < q_base[queue] || dma_req_addr >= q_base[queue] + 64'(q_size[queue]) * 64)
      fail($sformatf("DMA read at %h is in no configured ring", dma_req_addr));
    if (!stop_checks && !q_enabled[queue] && cycle - q_disabled_at[queue] > 64)
      fail($sformatf("DMA read of queue %0d, disabled since cycle %0d", queue, q_disabled_at[queue]));
    slot = int'((dma_req_addr - q_base[queue]) >> 6);
    if (slot != int'(q_fetch[queue]) % q_size[queue])
      fail($sformatf("queue %0d read starts at slot %0d, expected index %0d (slot %0d)", queue, slot,
                     q_fetch[queue], int'(q_fetch[queue]) % q_size[queue]));
    if (slot + count > q_size[queue])
      fail($sformatf("queue %0d read of %0d at slot %0d crosses the ring end (%0d slots)", queue, count, slot, q_size[queue]));
    available = q_producer[queue] - q_fetch[queue];
    if (available >= 16'h8000 || int'(available) < count)
      fail($sformatf("queue %0d read of %0d from index %0d passes the producer index %0d", queue, count, q_fetch[queue], q_producer[queue]));
    beyond = q_fetch[queue] + 16'(count) - q_release[queue];
    if (beyond < 16'h8000 && beyond > 16'd4)
      fail($sformatf("queue %0d fetch reaches %0d beyond its release index %0d", queue, beyond, q_release[queue]));
    read_spans_check(queue, count);

    // Descriptors posted behind a context-base packet are read only once the new base applies.
    if (base_pending && int'(16'(base_snapshot[queue] - q_fetch[queue])) < count) begin
      if (!base_drained_ever)
        fail($sformatf("queue %0d read of descriptors posted after a context-base packet, before the engine drained", queue));
      if (dirty_total > 0)
        fail($sformatf("queue %0d read of descriptors posted after a context-base packet, with %0d dirty contexts not yet written back to the old base",
                       queue, dirty_total));
      base_switch("a read behind the packet");
    end

    // record the read and its descriptors
    ctx = q_dest[queue];
    read_record(tag, queue, q_fetch[queue], count, q_epoch[queue], ctx);
    q_fetch[queue] = q_fetch[queue] + 16'(count);
    if (stop_probe && queue == probe_queue)
      probe_taken = 1'b1;

    // held ways of the set
    if (beyond != 16'd0 && beyond < 16'h8000) begin
      held_contexts = held_contexts_in_set(ctx % 32);
      if (held_contexts > held_set_peak)
        held_set_peak = held_contexts;
      if (held_contexts >= WAYS)
        fail($sformatf("held fetch of queue %0d for context %0d leaves %0d contexts of set %0d with held descriptors, every way",
                       queue, ctx, held_contexts, ctx % 32));
    end
  endfunction

  // one read in flight and its descriptors, with the time of its response
  function automatic void read_record(int tag, int queue, logic [15:0] first, int count, int epoch, int ctx);
    int round_trip;
    fetched_t entry;
    read_live[tag] = 1'b1;
    read_queue[tag] = queue;
    read_index[tag] = first;
    read_count[tag] = count;
    read_address[tag] = dma_req_addr;
    read_epoch[tag] = epoch;
    read_issued[tag] = cycle;
    round_trip = random_range(rt_min, rt_max);
    read_first_due[tag] = cycle + longint'(round_trip > 2 * count ? round_trip - 2 * count + 1 : 1);
    if (rt_exact) begin
      read_first_due[tag] = cycle + longint'(rt_max - 2 * count);
      if (read_first_due[tag] < dma_slot_free)
        read_first_due[tag] = dma_slot_free;
      dma_slot_free = read_first_due[tag] + longint'(2 * count);
    end
    live_reads++;
    q_reads[queue]++;
    if (live_reads > live_peak)
      live_peak = live_reads;
    for (int number = 0; number < count; number++) begin
      entry.first_beat = 1'b0;
      entry.arrived = 1'b0;
      entry.epoch = 4'(epoch);
      entry.dest = 16'(ctx);
      entry.index = first + 16'(number);
      entry.after_base = present_after_base;
      entry.base_gap = 16'(present_base_gap);
      entry.table_base = present_table_base;
      q_fetched[queue].push_back(entry);
    end
    context_buffered[ctx] += count;
    fetched_total += count;
  endfunction

  // A read of the ring before a write-queue packet continues that ring in order. Its descriptors were released
  // and left unfetched when the packet came, so they count as released again.
  function automatic void old_ring_request(int queue, int tag, int count);
    int slot;
    logic [15:0] available;
    if (dma_req_addr < old_base[queue] || dma_req_addr >= old_base[queue] + 64'(old_size[queue]) * 64)
      fail($sformatf("DMA read at %h is in neither ring of queue %0d", dma_req_addr, queue));
    slot = int'((dma_req_addr - old_base[queue]) >> 6);
    if (slot != int'(old_fetch[queue]) % old_size[queue])
      fail($sformatf("queue %0d read of its old ring starts at slot %0d, expected index %0d (slot %0d)", queue, slot,
                     old_fetch[queue], int'(old_fetch[queue]) % old_size[queue]));
    if (slot + count > old_size[queue])
      fail($sformatf("queue %0d read of %0d at slot %0d of its old ring crosses the ring end", queue, count, slot));
    available = old_producer[queue] - old_fetch[queue];
    if (available >= 16'h8000 || int'(available) < count)
      fail($sformatf("queue %0d read of %0d from index %0d of its old ring passes its producer index %0d", queue, count,
                     old_fetch[queue], old_producer[queue]));
    read_record(tag, queue, old_fetch[queue], count, old_epoch[queue], old_dest[queue]);
    old_fetch[queue] = old_fetch[queue] + 16'(count);
    old_fetched += count;
    released_total += count;
  endfunction

  // A read holds only released or only held descriptors, in some index state that the engine may still see.
  function automatic void read_spans_check(int queue, int count);
    logic [15:0] first;
    logic [15:0] available;
    logic [15:0] release_index;
    bit fits;
    bit legal;
    index_state_t state;
    first = q_fetch[queue];
    fits = 1'b0;
    legal = 1'b0;
    release_index = q_release[queue];
    for (int position = 0; position < q_history[queue].size() || position == 0; position++) begin
      if (q_history[queue].size() > 0)
        state = q_history[queue][position];
      else begin
        state.producer = q_producer[queue];
        state.release_index = q_release[queue];
      end
      available = state.producer - first;
      if (available < 16'h8000 && int'(available) >= count) begin
        fits = 1'b1;
        release_index = state.release_index;
        if (!(ahead16(state.release_index, first) && ahead16(first + 16'(count), state.release_index)))
          legal = 1'b1;
      end
    end
    if (fits && !legal)
      fail($sformatf("queue %0d read of %0d from index %0d spans its release index %0d (%0d index states since cycle %0d)", queue, count,
                     first, release_index, q_history[queue].size(), q_history[queue].size() > 0 ? q_history[queue][0].at : cycle));
  endfunction

  function automatic int fetched_position(int queue, int epoch, logic [15:0] index);
    foreach (q_fetched[queue][position])
      if (q_fetched[queue][position].index == index && q_fetched[queue][position].epoch == 4'(epoch))
        return position;
    return -1;
  endfunction

  // a descriptor beat taken from the response port
  function automatic void descriptor_arrival(int tag, int beat);
    int queue;
    int position;
    int held;
    logic [15:0] index;
    queue = read_queue[tag];
    index = read_index[tag] + 16'(beat / 2);
    position = fetched_position(queue, read_epoch[tag], index);
    if (position < 0)
      fail($sformatf("bench: queue %0d index %0d answered but not listed", queue, index));
    if (beat % 2 == 0) begin
      q_fetched[queue][position].first_beat = 1'b1;
      buffered_now++;
      if (buffered_now > buffered_peak)
        buffered_peak = buffered_now;
      if (buffered_now > BUFFER_SLOTS + OUTPUT_PIPELINE)
        fail($sformatf("%0d descriptors arrived and not sent, over %0d buffered and %0d on the way out", buffered_now,
                       BUFFER_SLOTS, OUTPUT_PIPELINE));
      if (read_epoch[tag] == q_epoch[queue] && !ahead16(q_release[queue], index)) begin
        held = held_buffered_total();
        if (held > held_peak)
          held_peak = held;
        if (held > HELD_SLOTS)
          fail($sformatf("%0d held descriptors arrived and not sent, over %0d", held, HELD_SLOTS));
      end
    end else begin
      q_fetched[queue][position].arrived = 1'b1;
      if (read_epoch[tag] == q_epoch[queue])
        q_arrived[queue] = q_arrived[queue] + 16'd1;
    end
  endfunction

  // DMA response beats
  function automatic void dma_response();
    int queue;
    int descriptor;
    logic [15:0] index;
    logic [63:0] address;
    logic [511:0] bytes;
    logic [1:0] marks;
    int best;
    int candidates;

    // account for a beat taken
    if (response_tag >= 0 && dma_rsp_valid && !dma_rsp_ready)
      response_stalls++;
    if (response_tag >= 0 && dma_rsp_valid && dma_rsp_ready) begin
      queue = read_queue[response_tag];
      descriptor_arrival(response_tag, response_beat);
      response_beat++;
      if (response_beat == 2 * read_count[response_tag]) begin
        if (out_total >= round_trip_watch_after && int'(cycle - read_issued[response_tag]) > max_round_trip)
          max_round_trip = int'(cycle - read_issued[response_tag]);
        if (out_total >= round_trip_watch_after && int'(cycle - read_issued[response_tag]) < min_round_trip)
          min_round_trip = int'(cycle - read_issued[response_tag]);
        for (int tag = 0; tag < 64; tag++)
          if (read_live[tag] && tag != response_tag && read_queue[tag] == queue && read_issued[tag] < read_issued[response_tag]) begin
            same_queue_reorders++;
            break;
          end
        read_live[response_tag] = 1'b0;
        q_reads[queue]--;
        live_reads--;
        response_tag = -1;
      end
    end

    // pick the next read to answer
    if (response_tag < 0) begin
      best = -1;
      candidates = 0;
      for (int tag = 0; tag < 64; tag++)
        if (read_live[tag] && read_first_due[tag] <= cycle && !dma_freeze[read_queue[tag]] && !read_frozen[tag]) begin
          candidates++;
          if (best < 0)
            best = tag;
          else if (reorder_mode == 0 && read_first_due[tag] < read_first_due[best])
            best = tag;
          else if (reorder_mode == 1 && random_range(1, candidates) == 1)
            best = tag;
          else if (reorder_mode == 2 && read_issued[tag] > read_issued[best])
            best = tag;
        end
      if (best >= 0) begin
        response_tag = best;
        response_beat = 0;
      end
    end

    // show the current beat
    if (response_tag >= 0) begin
      queue = read_queue[response_tag];
      descriptor = response_beat / 2;
      index = read_index[response_tag] + 16'(descriptor);
      address = read_address[response_tag] + 64'(descriptor * 64);
      if (!host_memory.exists(address >> 6))
        fail($sformatf("DMA read of host memory %h that software never wrote", address));
      bytes = host_memory[address >> 6];
      marks = 2'd0;
      if (error_marks.exists(error_key(queue, index, read_epoch[response_tag])))
        marks = error_marks[error_key(queue, index, read_epoch[response_tag])];
      dma_rsp_valid <= 1'b1;
      dma_rsp_tag <= 6'(response_tag);
      dma_rsp_data <= response_beat % 2 == 0 ? bytes[255:0] : bytes[511:256];
      dma_rsp_last <= response_beat == 2 * read_count[response_tag] - 1;
      dma_rsp_err <= marks[response_beat % 2];
    end else begin
      dma_rsp_valid <= 1'b0;
      dma_rsp_tag <= 6'(random32());
      dma_rsp_last <= 1'b0;
      dma_rsp_err <= 1'b0;
    end
  endfunction

  // Judge each DMA read in the cycle that first presents it, and hold it to that form until it is taken.
  function automatic void request_watch();
    if (dma_req_valid !== 1'b1) begin
      if (present_active && stop_checks)
        fail($sformatf("DMA read at %h withdrawn after %0d cycles before it was taken", present_address, cycle - present_since));
      present_active = 1'b0;
      return;
    end
    if (!present_active) begin
      present_active = 1'b1;
      present_since = cycle;
      present_address = dma_req_addr;
      present_count = dma_req_count;
      present_tag = dma_req_tag;
      present_after_base = 1'b0;
      q_presented_at[int'(dma_req_addr[29:21])] = cycle;
      if (stop_checks)
        presented_read_check();
    end else if (stop_checks && (dma_req_addr !== present_address || dma_req_count !== present_count || dma_req_tag !== present_tag)) begin
      fail($sformatf("DMA read at %h of %0d (tag %0d) changed to %h of %0d (tag %0d) before it was taken", present_address,
                     int'(present_count) + 1, present_tag, dma_req_addr, int'(dma_req_count) + 1, dma_req_tag));
    end
    if (dma_req_ready === 1'b1)
      present_active = 1'b0;
  endfunction

  // A read first presented after the window of a disable or a context-base packet, or of an old ring after a
  // write-queue packet, breaks the stop rules.
  function automatic void presented_read_check();
    int queue;
    int epoch;
    int slot;
    string pending_step;
    queue = int'(dma_req_addr[29:21]);
    epoch = int'(dma_req_addr[33:30]);
    slot = q_configured[queue] ? int'(((dma_req_addr - q_base[queue]) >> 6) % 64'(q_size[queue])) : -1;
    if (queue == rewind_queue && epoch == q_epoch[queue] && slot != int'(q_fetch[queue]) % q_size[queue])
      fail($sformatf("queue %0d read slot %0d of its new ring, expected index %0d, %0d cycles after its write-queue packet",
                     queue, slot, q_fetch[queue], cycle - q_written_at[queue]));
    if (old_valid[queue] && epoch != q_epoch[queue] && epoch == old_epoch[queue]) begin
      slot = int'((dma_req_addr - old_base[queue]) >> 6);
      stop_breach(queue, $sformatf("queue %0d read slot %0d of its old ring, %0d cycles after a write-queue packet that came %0d cycles after its disable",
                                   queue, slot, cycle - q_written_at[queue], q_written_at[queue] - q_disabled_at[queue]));
    end else if (!q_enabled[queue] && cycle - q_disabled_at[queue] > STOP_WINDOW) begin
      stop_breach(queue, $sformatf("queue %0d presented a DMA read at slot %0d, %0d cycles after its disable, outside the %0d-cycle window",
                                   queue, slot, cycle - q_disabled_at[queue], STOP_WINDOW));
    end
    if (base_pending && cycle - base_accepted_at > STOP_WINDOW && (!base_drained_ever || dirty_total > 0)) begin
      pending_step = "drained";
      if (base_drained_ever)
        pending_step = "wrote its dirty contexts back";
      fail($sformatf("queue %0d presented a DMA read at slot %0d, %0d cycles after a set-context-base packet, before the engine %s",
                     queue, slot, cycle - base_accepted_at, pending_step));
    end

    // The ports show nothing between the last writeback and the new base, so a later read is judged again when
    // its descriptors leave.
    if (base_pending && cycle - base_accepted_at > STOP_WINDOW) begin
      present_after_base = 1'b1;
      present_base_gap = cycle - base_accepted_at;
      present_table_base = base_next;
    end
  endfunction

  function automatic void stop_breach(int queue, string message);
    if (stop_probe && queue == probe_queue)
      probe_leaks++;
    else
      fail(message);
  endfunction

  // context memory, in order
  function automatic void context_port();
    logic [63:0] offset;
    int ctx;
    logic [127:0] stored;
    if (ctx_req_valid && ctx_req_ready) begin
      // An access to the new table while a base change waits means that the engine has applied it.
      if (base_pending && !in_table(ctx_req_addr, context_base_seen) && in_table(ctx_req_addr, base_next)) begin
        if (!base_drained_ever)
          fail($sformatf("context %s at %h on the new base before the engine drained", ctx_req_write ? "writeback" : "fill",
                         ctx_req_addr));
        if (dirty_total > 0)
          fail($sformatf("context %s at %h on the new base while %0d dirty contexts are not written back to the old one, context %0d among them",
                         ctx_req_write ? "writeback" : "fill", ctx_req_addr, dirty_total, first_dirty()));
        base_switch("an access to the new table");
      end
      offset = ctx_req_addr - context_base_seen;
      if (ctx_req_addr[3:0] != 4'd0 || !in_table(ctx_req_addr, context_base_seen))
        fail($sformatf("context %s at %h is outside the table at base %h", ctx_req_write ? "writeback" : "fill",
                       ctx_req_addr, context_base_seen));
      ctx = int'(offset >> 4);
      if (!context_memory.exists(ctx_req_addr >> 4))
        fail($sformatf("context %s of %0d at %h, which software never set up", ctx_req_write ? "writeback" : "fill", ctx, ctx_req_addr));
      stored = context_memory[ctx_req_addr >> 4];
      if (ctx_req_write) begin
        if (ctx_req_data[127:24] !== destination_fields(ctx))
          fail($sformatf("writeback of context %0d changes its destination fields", ctx));
        if (!sequence_known[ctx])
          fail($sformatf("writeback of context %0d at %h, which was not filled from this table", ctx, ctx_req_addr));
        if (ctx_req_data[23:0] !== expected_sequence[ctx])
          fail($sformatf("writeback of context %0d carries sequence %h, expected %h", ctx, ctx_req_data[23:0], expected_sequence[ctx]));
        if (context_pending[ctx] != 0 || context_buffered[ctx] != 0)
          fail($sformatf("context %0d written back with %0d uncompleted and %0d buffered descriptors", ctx,
                         context_pending[ctx], context_buffered[ctx]));
        context_memory[ctx_req_addr >> 4] = ctx_req_data;
        context_resident[ctx] = 1'b0;
        writebacks_total++;
        writeback_contexts.push_back(ctx);
        if (base_pending)
          base_writebacks_old++;
        if (context_dirty[ctx]) begin
          context_dirty[ctx] = 1'b0;
          dirty_total--;
        end
      end else begin
        if (fill_busy)
          fail("second context fill while one is in flight");
        if (sequence_known[ctx] && stored[23:0] !== expected_sequence[ctx])
          fail($sformatf("fill of context %0d reads sequence %h, expected %h (writeback missing)", ctx, stored[23:0], expected_sequence[ctx]));
        if (context_pending[ctx] != 0)
          fail($sformatf("fill of context %0d while %0d of its descriptors are uncompleted", ctx, context_pending[ctx]));
        if (!context_idle_seen[ctx])
          fail($sformatf("second fill of context %0d, whose earlier way has not been idle since its fill", ctx));
        context_idle_seen[ctx] = 1'b0;
        fill_busy = 1'b1;
        context_resident[ctx] = 1'b1;
        context_table[ctx] = context_base_seen;
        fill_ctx = ctx;
        fill_data = stored;
        fill_due = cycle + longint'(ctx_latency) - 1;
        fills_total++;
        fill_cycles.push_back(cycle);
        fill_contexts.push_back(ctx);
      end
    end

    // deliver the fill
    if (fill_showing && ctx_rsp_valid && ctx_rsp_ready) begin
      fill_showing = 1'b0;
      fill_busy = 1'b0;
      context_filled[fill_ctx] = 1'b1;
      if (!sequence_known[fill_ctx]) begin
        sequence_known[fill_ctx] = 1'b1;
        expected_sequence[fill_ctx] = fill_data[23:0];
      end
    end
    if (fill_busy && !fill_showing && cycle >= fill_due)
      fill_showing = 1'b1;
    ctx_rsp_valid <= fill_showing;
    ctx_rsp_data <= fill_showing ? fill_data : {random32(), random32(), random32(), random32()};
  endfunction

  function automatic bit in_table(logic [63:0] address, logic [63:0] base);
    return address >= base && address - base < 64'(CONTEXTS) * 16;
  endfunction

  function automatic int first_dirty();
    foreach (contexts_used[position])
      if (context_dirty[contexts_used[position]])
        return contexts_used[position];
    return -1;
  endfunction

  // The new base applies: every way is invalid, and every context is filled again from the new table.
  function automatic void base_switch(string cause);
    context_base_seen = base_next;
    base_pending = 1'b0;
    foreach (contexts_used[position]) begin
      sequence_known[contexts_used[position]] = 1'b0;
      context_filled[contexts_used[position]] = 1'b0;
      context_resident[contexts_used[position]] = 1'b0;
      context_idle_seen[contexts_used[position]] = 1'b1;
    end
    if (base_accepted_at > 100)
      $display("context base %h applies at cycle %0d, %0d cycles after its packet, on %s; %0d writebacks to the old base",
               base_next, cycle, cycle - base_accepted_at, cause, base_writebacks_old);
    base_writebacks_old = 0;
  endfunction

  // The engine drains, writes every dirty context back to the old base, and then applies the new one.
  function automatic void base_change_watch();
    bit drained;
    if (!base_pending)
      return;
    drained = live_reads == 0 && !present_active && buffered_now == 0 && pending_total == 0 && !fill_busy && !tx_second &&
              cycle > base_accepted_at;
    if (drained && !base_drained_now)
      base_drained_since = cycle;
    base_drained_now = drained;
    if (drained)
      base_drained_ever = 1'b1;
    if (drained && dirty_total > 0 && cycle - base_drained_since > BASE_WRITEBACK_CYCLES)
      fail($sformatf("%0d dirty contexts, %0d among them, not written back to the old base %0d cycles after the engine drained for a base change",
                     dirty_total, first_dirty(), BASE_WRITEBACK_CYCLES));
    if (drained && dirty_total == 0 && cycle - base_drained_since > BASE_APPLY_CYCLES)
      base_switch("time");
  endfunction

  // one descriptor leaving
  function automatic void descriptor_out(logic [255:0] beat0, logic [255:0] beat1);
    int queue;
    int ctx;
    int pending;
    int position;
    int epoch;
    bit epoch_seen [16];
    logic [15:0] index;
    logic [511:0] bytes;
    logic expected_error;
    longint due;
    fetched_t entry;
    queue = int'(beat0[56:48]);
    ctx = int'(beat0[47:32]);
    pending = int'(beat0[7:0]);
    if (!q_configured[queue])
      fail($sformatf("descriptor of unconfigured queue %0d", queue));
    if (q_fetched[queue].size() == 0)
      fail($sformatf("descriptor of queue %0d, which has nothing fetched", queue));

    // Each ring generation leaves in ring order, so only the first listed descriptor of each may match.
    position = 0;
    for (int number = 0; number < 16; number++)
      epoch_seen[number] = 1'b0;
    foreach (q_fetched[queue][number]) begin
      entry = q_fetched[queue][number];
      if (!epoch_seen[entry.epoch]) begin
        epoch_seen[entry.epoch] = 1'b1;
        bytes = descriptor_bytes(queue, entry.index, int'(entry.epoch));
        if (beat1 === bytes[511:256]) begin
          position = number;
          break;
        end
      end
    end
    entry = q_fetched[queue][position];
    index = entry.index;
    epoch = int'(entry.epoch);
    if (epoch == q_epoch[queue] && !ahead16(q_release[queue], index))
      fail($sformatf("queue %0d index %0d left before its release (release index %0d)", queue, index, q_release[queue]));
    if (!entry.arrived)
      fail($sformatf("queue %0d index %0d left before both its beats arrived", queue, index));
    bytes = descriptor_bytes(queue, index, epoch);
    if (beat1 !== bytes[511:256])
      fail($sformatf("queue %0d index %0d beat 1 differs from host bytes 32-63 (out of ring order or altered): %h, expected %h", queue,
                     index, beat1, bytes[511:256]));
    if (beat0[255:168] !== bytes[255:168])
      fail($sformatf("queue %0d index %0d beat 0 bytes 21-31 differ: %h, expected %h", queue, index, beat0[255:168], bytes[255:168]));
    if (ctx != int'(entry.dest))
      fail($sformatf("queue %0d index %0d names context %0d, expected %0d", queue, index, ctx, entry.dest));
    if (beat0[63:58] != 6'd0)
      fail($sformatf("queue %0d index %0d beat 0 bits 63:58 are %b", queue, index, beat0[63:58]));
    if (beat0[167:64] !== destination_fields(ctx))
      fail($sformatf("queue %0d index %0d destination fields %h, expected %h", queue, index, beat0[167:64], destination_fields(ctx)));
    expected_error = 1'b0;
    if (error_marks.exists(error_key(queue, index, epoch))) begin
      expected_error = 1'b1;
      error_marks.delete(error_key(queue, index, epoch));
    end
    if (beat0[57] !== expected_error)
      fail($sformatf("queue %0d index %0d error bit %b, expected %b", queue, index, beat0[57], expected_error));
    if (!context_filled[ctx] || !sequence_known[ctx])
      fail($sformatf("queue %0d index %0d sent for context %0d before any fill of it", queue, index, ctx));
    if (beat0[31:8] !== expected_sequence[ctx])
      fail($sformatf("queue %0d index %0d context %0d sequence %h, expected %h", queue, index, ctx, beat0[31:8], expected_sequence[ctx]));

    // A read presented after the window of a set-context-base packet must wait for the new base, whose first
    // lookup of each context misses, so its descriptors leave with a context filled from the new table.
    if (entry.after_base && context_table[ctx] !== entry.table_base)
      fail($sformatf("queue %0d index %0d left with context %0d filled from the table at %h, though its read was presented %0d cycles after a set-context-base packet to %h, before the new base applied",
                     queue, index, ctx, context_table[ctx], entry.base_gap, entry.table_base));
    if (pending_busy[pending])
      fail($sformatf("pending index %0d reused while uncompleted", pending));

    // account
    expected_sequence[ctx] = expected_sequence[ctx] + 24'd1;
    if (!context_dirty[ctx]) begin
      context_dirty[ctx] = 1'b1;
      dirty_total++;
    end
    pending_busy[pending] = 1'b1;
    pending_dest[pending] = ctx;
    pending_total++;
    context_pending[ctx]++;
    context_buffered[ctx]--;
    q_fetched[queue].delete(position);
    buffered_now--;
    if (epoch == q_epoch[queue])
      q_out[queue] = index + 16'd1;
    else
      old_fetched--;
    out_total++;
    out_since_reset++;
    last_out_queue = queue;

    // schedule its completion, in order per destination
    due = cycle + longint'(random_range(cpl_min, cpl_max));
    if (due < completion_last_due[ctx])
      due = completion_last_due[ctx];
    completion_last_due[ctx] = due;
    completion_list.push_back({1'b0, 48'(due), 8'(pending), 16'(ctx)});
  endfunction

  function automatic void descriptor_port();
    if (tx_desc_valid && tx_desc_ready) begin
      if (!tx_second) begin
        if (tx_desc_last)
          fail("first beat of a descriptor carries tx_desc_last");
        tx_beat0 = tx_desc_data;
        tx_second = 1'b1;
        beat0_times.push_back($realtime);
        if (mark_armed && !mark_done) begin
          latency_last = int'($ceil(($realtime - mark_time) / clk_period - 0.0001));
          mark_beat_cycle = cycle;
          mark_done = 1'b1;
          mark_armed = 1'b0;
        end
      end else begin
        if (!tx_desc_last)
          fail("second beat of a descriptor lacks tx_desc_last");
        tx_second = 1'b0;
        descriptor_out(tx_beat0, tx_desc_data);
      end
    end
  endfunction

  // transport engine completions
  function automatic void completion_port();
    int dest;
    int index;
    logic [72:0] entry;
    logic [63:0] noise;
    if (completion_showing && tx_cpl_valid && tx_cpl_ready) begin
      completion_showing = 1'b0;
      if (completion_from_bogus) begin
        void'(bogus_list.pop_front());
      end else begin
        entry = completion_list[completion_position];
        index = int'(entry[23:16]);
        dest = int'(entry[15:0]);
        if (cycle - longint'(entry[71:24]) > max_completion_delay)
          max_completion_delay = cycle - longint'(entry[71:24]);
        pending_busy[index] = 1'b0;
        pending_total--;
        context_pending[dest]--;
        if (dest == cpl_release_dest && cpl_accept_cycle == 0)
          cpl_accept_cycle = cycle;
        if (context_pending[dest] == 0 && context_buffered[dest] == 0)
          context_idle_seen[dest] = 1'b1;
        completion_list.delete(completion_position);
      end
    end

    // pick the next completion
    if (!completion_showing) begin
      if (bogus_list.size() > 0) begin
        completion_showing = 1'b1;
        completion_from_bogus = 1'b1;
        completion_shown = bogus_list[0];
      end else begin
        for (int position = 0; position < completion_list.size(); position++) begin
          entry = completion_list[position];
          if (longint'(entry[71:24]) <= cycle && !completion_hold[int'(entry[15:0])]) begin
            completion_showing = 1'b1;
            completion_from_bogus = 1'b0;
            completion_position = position;
            completion_shown = entry;
            break;
          end
        end
      end
    end
    noise = {random32(), random32()};
    tx_cpl_valid <= completion_showing;
    tx_cpl_data <= {noise[63:8], completion_showing ? completion_shown[23:16] : noise[7:0]};
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: %0d core cycles without an end; %0d descriptors out, %0d reads in flight;%s", WATCHDOG_CYCLES,
                     out_total, live_reads, lagging_queues()));

    // track the core reset
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      if (core_high_edges > 1)
        core_low_edges = 0;
    end
    if (!rst_n && core_sequence_edges == 0) begin
      core_sequence_edges = 1;
      core_models_reset();
    end else if (core_sequence_edges > 0) begin
      core_sequence_edges++;
    end
    if (core_in_reset_window() || core_guard_window()) begin
      if (dma_req_valid !== 1'b0 || dma_rsp_ready !== 1'b0 || ctx_req_valid !== 1'b0 || ctx_rsp_ready !== 1'b0 ||
          tx_desc_valid !== 1'b0 || tx_cpl_ready !== 1'b0)
        fail($sformatf("core port active during core reset (edge %0d after rst_n fell): dma_req_valid %b dma_rsp_ready %b ctx_req_valid %b ctx_rsp_ready %b tx_desc_valid %b tx_cpl_ready %b",
                       core_sequence_edges, dma_req_valid, dma_rsp_ready, ctx_req_valid, ctx_rsp_ready, tx_desc_valid, tx_cpl_ready));
    end
    if (core_sequence_edges >= 4 && !core_guard_window())
      core_sequence_edges = 0;

    // Everything the core held is dropped when rst_n falls. Transfers up to the third edge are part of the old
    // state and are dropped with it, and from the fourth edge on everything is offered and none may be taken.
    if (core_sequence_edges > 0) begin
      dma_req_ready <= 1'b1;
      ctx_req_ready <= 1'b1;
      tx_desc_ready <= 1'b1;
      dma_rsp_valid <= core_sequence_edges >= 4;
      ctx_rsp_valid <= core_sequence_edges >= 4;
      tx_cpl_valid <= core_sequence_edges >= 4;
      dma_rsp_data <= {8{random32()}};
      tx_cpl_data <= {random32(), random32()};
    end else begin
      dma_response();
      request_watch();
      if (dma_req_valid && dma_req_ready)
        dma_request();
      context_port();
      descriptor_port();
      if (cpl_release_at > 0 && cycle >= cpl_release_at) begin
        completion_hold[cpl_release_dest] = 1'b0;
        cpl_release_at = 0;
      end
      completion_port();
      base_change_watch();
      if (dma_req_valid && !dma_req_ready)
        request_throttled++;
      if (dma_rsp_valid)
        response_busy++;
      dma_req_ready <= rt_exact ? dma_slot_open() : chance(dma_ready_pct);
      ctx_req_ready <= chance(ctx_ready_pct);
      tx_desc_ready <= chance(tx_ready_pct);
    end
  end

  // software: packets, posting and waiting

  task automatic send_word(logic [63:0] data, bit last, logic [1:0] note = NOTE_RULE, bit mark = 1'b0);
    while (db_queue.size() >= 16)
      @(posedge host_clk);
    db_queue.push_back({mark, note, last, data});
  endtask

  function automatic logic [63:0] header(int opcode, int queue, bit hold, logic [15:0] index);
    logic [63:0] word;
    word = {random32(), random32()};
    word[63:60] = 4'(opcode);
    word[40:32] = 9'(queue);
    if (opcode == OP_DOORBELL) begin
      word[56] = hold;
      word[15:0] = index;
    end
    return word;
  endfunction

  task automatic flush_stream();
    while (db_queue.size() > 0 || db_valid)
      @(posedge host_clk);
    repeat (4) @(posedge host_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // The queue field of this header is ignored, so it carries noise, past NUM_QUEUES every other time.
  int base_packets = 0;

  task automatic set_context_base(logic [63:0] base);
    logic [63:0] word;
    word = header(OP_CONTEXT_BASE, 0, 1'b0, 16'd0);
    word[40:32] = base_packets % 2 == 0 ? 9'(random_range(NUM_QUEUES, QUEUE_SPACE - 1)) : 9'(random_range(1, NUM_QUEUES - 1));
    base_packets++;
    send_word(word, 1'b0);
    send_word(base | 64'(random32() % 16), 1'b1);
    sw_context_base = base;
  endtask

  // A write-queue packet near the disable of its queue may be dropped, so it waits until the disable is well past.
  task automatic wait_write_gap(int queue);
    if (sw_disable_sent[queue]) begin
      flush_stream();
      while (cycle - q_disabled_at[queue] < WRITE_AFTER_DISABLE)
        @(posedge clk);
      sw_disable_sent[queue] = 1'b0;
    end
  endtask

  task automatic configure(int queue, int size_code, int dest);
    wait_write_gap(queue);
    while (db_queue.size() >= 15)
      @(posedge host_clk);
    configure_words(queue, size_code, dest);
  endtask

  function automatic void configure_words(int queue, int size_code, int dest, logic [1:0] note = NOTE_APPLY);
    sw_epoch[queue] = (sw_epoch[queue] + 1) % 15;
    sw_base[queue] = ring_base(queue, sw_epoch[queue]);
    sw_size[queue] = 1 << (size_code == 0 ? 1 : size_code);
    sw_dest[queue] = dest;
    sw_producer[queue] = 16'd0;
    context_prepare(sw_context_base, dest);
    db_queue.push_back({1'b0, NOTE_RULE, 1'b0, header(OP_WRITE_QUEUE, queue, 1'b0, 16'd0)});
    db_queue.push_back({1'b0, note, 1'b1, {2'(random32()), 16'(dest), 4'(size_code), sw_base[queue][47:6]}});
  endfunction

  task automatic enable_queue(int queue);
    send_word(header(OP_ENABLE, queue, 1'b0, 16'd0), 1'b1);
  endtask

  task automatic disable_queue(int queue);
    sw_disable_sent[queue] = 1'b1;
    send_word(header(OP_DISABLE, queue, 1'b0, 16'd0), 1'b1);
  endtask

  function automatic int ring_space(int queue);
    return sw_size[queue] - int'(16'(sw_producer[queue] - q_out[queue]));
  endfunction

  // write descriptors into the ring, then ring the doorbell
  task automatic post(int queue, int count, bit hold, bit mark = 1'b0);
    logic [15:0] index;
    logic [63:0] address;
    while (ring_space(queue) < count)
      @(posedge host_clk);
    for (int number = 0; number < count; number++) begin
      index = sw_producer[queue] + 16'(number);
      address = sw_base[queue] + 64'((int'(index) % sw_size[queue]) * 64);
      host_memory[address >> 6] = descriptor_bytes(queue, index, sw_epoch[queue]);
      if (err_pct > 0 && chance(err_pct))
        error_marks[error_key(queue, index, sw_epoch[queue])] = 2'(random_range(1, 3));
    end
    sw_producer[queue] = sw_producer[queue] + 16'(count);
    send_word(header(OP_DOORBELL, queue, hold, sw_producer[queue]), 1'b1, NOTE_RULE, mark);
  endtask

  task automatic release_queue(int queue, bit mark = 1'b0);
    send_word(header(OP_DOORBELL, queue, 1'b0, sw_producer[queue]), 1'b1, NOTE_RULE, mark);
  endtask

  function automatic bit released_all_out();
    if (old_fetched != 0)
      return 1'b0;
    for (int queue = 0; queue < QUEUE_SPACE; queue++)
      if (q_configured[queue] && q_out[queue] != q_release[queue])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string lagging_queues();
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int queue = 0; queue < QUEUE_SPACE && shown < 4; queue++)
      if (q_configured[queue] && q_out[queue] != q_release[queue]) begin
        text = {text, $sformatf(" q%0d out %0d release %0d producer %0d fetch %0d arrived %0d enabled %0b;", queue, q_out[queue],
                                q_release[queue], q_producer[queue], q_fetch[queue], q_arrived[queue], q_enabled[queue])};
        shown++;
      end
    return text;
  endfunction

  // wait until every released descriptor has left and been completed
  task automatic drain(string what, int limit);
    longint deadline;
    deadline = cycle + longint'(limit);
    forever begin
      @(posedge clk);
      if (db_queue.size() == 0 && !db_valid && released_all_out() && completion_list.size() == 0 && bogus_list.size() == 0 &&
          live_reads == 0 && !fill_busy && pending_total == 0 && !tx_second)
        break;
      if (cycle > deadline)
        fail($sformatf("%s: not drained after %0d cycles; %0d reads in flight, %0d completions waiting, fill %0b;%s", what, limit,
                       live_reads, completion_list.size(), fill_busy, lagging_queues()));
    end
  endtask

  task automatic wait_released(string what, int limit);
    longint deadline;
    deadline = cycle + longint'(limit);
    while (!(db_queue.size() == 0 && !db_valid && released_all_out())) begin
      @(posedge clk);
      if (cycle > deadline)
        fail($sformatf("%s: released descriptors still waiting after %0d cycles;%s", what, limit, lagging_queues()));
    end
  endtask

  task automatic wait_delivered(int queue, int limit);
    longint deadline;
    deadline = cycle + longint'(limit);
    while (q_arrived[queue] != sw_producer[queue] || db_queue.size() > 0) begin
      @(posedge clk);
      if (cycle > deadline)
        fail($sformatf("queue %0d: posted descriptors not fetched after %0d cycles (fetch %0d, arrived %0d, producer %0d)",
                       queue, limit, q_fetch[queue], q_arrived[queue], sw_producer[queue]));
    end
  endtask

  task automatic wait_reading(int queue, int limit);
    longint deadline;
    deadline = cycle + longint'(limit);
    while (q_reads[queue] == 0) begin
      @(posedge clk);
      if (cycle > deadline)
        fail($sformatf("queue %0d: no DMA read within %0d cycles (fetch %0d, producer %0d, enabled %0b; %0d reads in flight, %0d descriptors buffered)",
                       queue, limit, q_fetch[queue], q_producer[queue], q_enabled[queue], live_reads, buffered_now));
    end
  endtask

  // keep a group of queues posted until each has sent its share
  task automatic traffic(int first, int count, int per_queue, int batch_min, int batch_max);
    int posted [QUEUE_SPACE];
    int remaining;
    int amount;
    bit progress;
    for (int queue = first; queue < first + count; queue++)
      posted[queue] = 0;
    remaining = count * per_queue;
    while (remaining > 0) begin
      progress = 1'b0;
      for (int queue = first; queue < first + count; queue++) begin
        amount = random_range(batch_min, batch_max);
        if (amount > per_queue - posted[queue])
          amount = per_queue - posted[queue];
        if (amount > 0 && ring_space(queue) >= amount) begin
          post(queue, amount, 1'b0);
          posted[queue] += amount;
          remaining -= amount;
          progress = 1'b1;
        end
      end
      if (!progress)
        @(posedge host_clk);
    end
  endtask

  // start every queue of a group with its ring and destination
  task automatic bring_up(int first, int count, int size_code, int dest_first, int dest_step);
    for (int queue = first; queue < first + count; queue++) begin
      configure(queue, size_code, dest_first + (queue - first) * dest_step);
      enable_queue(queue);
    end
    flush_stream();
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    repeat (40) @(posedge host_clk);
    #0.21;
    rst_n = 1'b1;
    #0.53;
    host_rst_n = 1'b1;
  endtask

  // continuous doorbell stream through the short resets
  // Mode 1 mixes ring changes, enables and disables of the scratch queues with doorbells of the traffic
  // queues, and mode 2 sends doorbells alone. Packets go in whole, so a purge leaves no partial one.
  int  stream_mode = 0;
  bit  stream_running = 1'b0;
  int  stream_seen_mode = 0;
  int  stream_first = 0;
  int  stream_count = 1;
  int  scratch_first = 0;
  int  scratch_count = 0;
  bit  scratch_on [QUEUE_SPACE];

  function automatic int scratch_dest(int queue);
    return 16'h0900 + queue;
  endfunction

  task automatic stream_process();
    int queue;
    int scratch;
    queue = stream_first;
    scratch = scratch_first;
    stream_running = 1'b1;
    while (stream_mode != 0) begin
      stream_seen_mode = stream_mode;
      while (db_queue.size() >= 2)
        @(posedge host_clk);
      if (stream_mode == 1 && scratch_count > 0 && chance(50)) begin
        if (scratch_on[scratch]) begin
          disable_queue(scratch);
          scratch_on[scratch] = 1'b0;
        end else begin
          wait_write_gap(scratch);
          if (stream_mode == 1) begin
            configure_words(scratch, 3, scratch_dest(scratch));
            enable_queue(scratch);
            post(scratch, 1, 1'b0);
            scratch_on[scratch] = 1'b1;
          end
        end
        scratch = scratch + 1 < scratch_first + scratch_count ? scratch + 1 : scratch_first;
      end else if (stream_mode != 0) begin
        if (ring_space(queue) >= 1)
          post(queue, 1, 1'b0);
        else
          release_queue(queue);
        queue = queue + 1 < stream_first + stream_count ? queue + 1 : stream_first;
      end
    end
    stream_running = 1'b0;
  endtask

  task automatic stream_start(int mode);
    stream_mode = mode;
    if (!stream_running)
      fork
        stream_process();
      join_none
    while (stream_seen_mode != mode)
      @(posedge host_clk);
  endtask

  task automatic stream_stop();
    stream_mode = 0;
    while (stream_running)
      @(posedge host_clk);
    stream_seen_mode = 0;
    flush_stream();
  endtask

  // drop the words not yet offered, keeping the one on the port
  function automatic void purge_stream();
    while (db_queue.size() > (db_valid ? 1 : 0))
      void'(db_queue.pop_back());
  endfunction

  // software forgets what the core reset cleared
  function automatic void software_reset();
    for (int queue = 0; queue < QUEUE_SPACE; queue++) begin
      sw_producer[queue] = 16'd0;
      sw_disable_sent[queue] = 1'b0;
      scratch_on[queue] = 1'b0;
      dma_freeze[queue] = 1'b0;
    end
    for (int ctx = 0; ctx < CONTEXTS; ctx++)
      completion_hold[ctx] = 1'b0;
    sw_context_base = 64'd0;
  endfunction

  // The rate is stated for a round trip of at most 100 cycles, so a longer one is a fault of the bench.
  task automatic check_rate();
    if (max_round_trip > 100)
      fail($sformatf("DMA round trip reached %0d cycles, over the 100 for which the rate is stated (%0d response beats held by dma_rsp_ready low)",
                     max_round_trip, response_stalls));
    if (rt_exact && min_round_trip < rt_max)
      fail($sformatf("bench: a DMA round trip of %0d cycles, short of the %0d scheduled", min_round_trip, rt_max));
    if (cycles_per_descriptor() > 2.0005)
      fail($sformatf("one descriptor every %0.3f cycles, slower than one every 2", cycles_per_descriptor()));
  endtask

  // sustained rate over the middle half of the descriptors
  function automatic real cycles_per_descriptor();
    int first;
    int last;
    first = beat0_times.size() / 4;
    last = (3 * beat0_times.size()) / 4;
    if (last <= first)
      return 0.0;
    return (beat0_times[last] - beat0_times[first]) / clk_period / real'(last - first);
  endfunction

  // runs

  // sustained rate, every queue active
  // Every read is answered exactly 100 cycles after its request, the longest round trip for which the rate
  // is stated.
  task automatic run_workload();
    rt_exact = 1'b1;
    rt_min = 100;
    rt_max = 100;
    round_trip_watch_after = 0;
    cpl_min = 30;
    cpl_max = 200;
    ctx_latency = 20;
    set_context_base(CONTEXT_BASE_A);
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      configure(queue, 4, 16'h0400 + queue % 64);
      enable_queue(queue);
    end
    flush_stream();
    $display("workload: %0d queues on 64 contexts, ring 16, DMA round trip %0d cycles", NUM_QUEUES, rt_min);
    traffic(0, NUM_QUEUES, 16, 4, 4);
    drain("workload", 30000);
    $display("workload: DMA round trips %0d to %0d cycles", min_round_trip, max_round_trip);
    $display("FIGURE cycles_per_descriptor %0.3f", cycles_per_descriptor());
    check_rate();
    rt_exact = 1'b0;

    // Each queue in turn, from the highest down, is the only one with work and lies behind the last one
    // served, so round-robin must wrap to find it.
    rt_min = 20;
    rt_max = 20;
    for (int queue = NUM_QUEUES - 1; queue >= 0; queue--) begin
      post(queue, 1, 1'b0);
      for (int wait_count = 0; q_fetch[queue] != sw_producer[queue]; wait_count++) begin
        @(posedge clk);
        if (wait_count > 100)
          fail($sformatf("queue %0d, the only one with work, not read within 100 cycles", queue));
      end
    end
    drain("workload, one queue at a time", 5000);
    $display("workload: each queue alone read in turn, from queue %0d down", NUM_QUEUES - 1);
  endtask

  // sustained rate, one queue
  task automatic run_one_queue();
    rt_exact = 1'b1;
    rt_min = 100;
    rt_max = 100;
    round_trip_watch_after = 0;
    cpl_min = 30;
    cpl_max = 200;
    ctx_latency = 20;
    set_context_base(CONTEXT_BASE_A);
    configure(0, 7, 16'h0400);
    enable_queue(0);
    flush_stream();
    $display("one_queue: queue 0, ring 128, DMA round trip %0d cycles", rt_min);
    traffic(0, 1, 400, 4, 4);
    drain("one_queue", 30000);
    $display("one_queue: at most %0d reads in flight, DMA round trips %0d to %0d cycles", live_peak, min_round_trip, max_round_trip);
    $display("one_queue: DMA response port busy in %0d of %0d cycles, %0d cycles with a request waiting", response_busy, cycle,
             request_throttled);
    $display("FIGURE cycles_per_descriptor %0.3f", cycles_per_descriptor());
    check_rate();
  endtask

  // Rate with held slots
  // Four queues hold two descriptors each, the eight that the engine may buffer, while 128 other queues run
  // released traffic on resident contexts with every read answered exactly 100 cycles after its request. The
  // released traffic has 56 slots, enough for the round trip at one descriptor every two cycles.
  task automatic run_held_rate();
    rt_exact = 1'b1;
    rt_min = 100;
    rt_max = 100;
    cpl_min = 30;
    cpl_max = 200;
    ctx_latency = 20;
    set_context_base(CONTEXT_BASE_A);
    for (int queue = 0; queue < 132; queue++) begin
      configure(queue, 4, queue < 4 ? 16'h0500 + 9 * queue : 16'h0400 + queue % 64);
      enable_queue(queue);
    end
    flush_stream();

    // Warm every context, then stage the held descriptors. Batches of four keep the reads whole.
    for (int queue = 0; queue < 132; queue++)
      post(queue, 4, 1'b0);
    drain("held_rate warm-up", 5000);
    for (int queue = 0; queue < 4; queue++)
      post(queue, 2, 1'b1);
    for (int queue = 0; queue < 4; queue++)
      wait_delivered(queue, 2000);
    wait_cycles(50);
    if (held_buffered_total() != 8)
      fail($sformatf("bench: %0d held descriptors buffered, expected 8", held_buffered_total()));
    $display("held_rate: 8 held descriptors buffered on 4 queues, 128 queues on 64 resident contexts, DMA round trip %0d cycles",
             rt_max);

    // Fill the slots beside the held descriptors
    // Sixty-four queues post one descriptor each and their responses wait, so single reads take the slots one
    // at a time. Exactly the 56 slots that the held descriptors leave must be in flight.
    rt_exact = 1'b0;
    for (int queue = 4; queue < 68; queue++) begin
      dma_freeze[queue] = 1'b1;
      post(queue, 1, 1'b0);
    end
    flush_stream();
    for (int steady = 0, wait_count = 0, reads_seen = -1; steady < 200; wait_count++) begin
      @(posedge clk);
      steady = live_reads == reads_seen ? steady + 1 : 0;
      reads_seen = live_reads;
      if (wait_count > 5000)
        fail("bench: reads beside the held descriptors never settled");
    end
    $display("held_rate: %0d single reads in flight beside %0d held descriptors", live_reads, held_buffered_total());
    if (live_reads != BUFFER_SLOTS - HELD_SLOTS || held_buffered_total() != HELD_SLOTS)
      fail($sformatf("%0d released reads in flight beside %0d held descriptors, expected %0d beside %0d", live_reads,
                     held_buffered_total(), BUFFER_SLOTS - HELD_SLOTS, HELD_SLOTS));
    for (int queue = 4; queue < 68; queue++)
      dma_freeze[queue] = 1'b0;
    wait_released("reads beside the held descriptors", 5000);
    for (int queue = 4; queue < 68; queue++)
      post(queue, 3, 1'b0);
    wait_released("queues realigned to reads of four", 5000);
    rt_exact = 1'b1;

    beat0_times.delete();
    min_round_trip = 1 << 30;
    max_round_trip = 0;
    traffic(4, 128, 16, 4, 4);
    wait_released("held_rate", 30000);
    $display("held_rate: DMA round trips %0d to %0d cycles, %0d held descriptors still buffered", min_round_trip, max_round_trip,
             held_buffered_total());
    $display("held_rate: DMA response port busy in %0d of %0d cycles, %0d cycles with a request waiting", response_busy, cycle,
             request_throttled);
    $display("FIGURE cycles_per_descriptor %0.3f", cycles_per_descriptor());
    if (held_buffered_total() != 8)
      fail($sformatf("%0d held descriptors buffered after the released traffic, expected 8", held_buffered_total()));
    check_rate();
    rt_exact = 1'b0;
    for (int queue = 0; queue < 4; queue++)
      release_queue(queue);
    drain("held_rate", 5000);
  endtask

  // doorbell to first beat for a prefetched, held queue
  task automatic run_latency();
    int queue;
    int count;
    rt_min = 16;
    rt_max = 40;
    cpl_min = 8;
    cpl_max = 40;
    ctx_latency = 20;
    set_context_base(CONTEXT_BASE_A);
    for (queue = 0; queue < 8; queue++) begin
      configure(queue, 6, 16'h0100 + queue * 37);
      enable_queue(queue);
      post(queue, 1, 1'b0);
    end
    drain("latency warm-up", 5000);
    for (int trial = 0; trial < 64; trial++) begin
      queue = trial % 8;
      count = random_range(1, 4);
      post(queue, count, 1'b1);
      wait_delivered(queue, 2000);
      wait_cycles(random_range(20, 40));

      // move the host clock against the core clock
      host_stretch = real'(random_range(0, 999)) / 1000.0 * clk_period;
      repeat (2) @(posedge host_clk);
      mark_done = 1'b0;
      release_queue(queue, 1'b1);
      for (int wait_count = 0; !mark_done; wait_count++) begin
        @(posedge clk);
        if (wait_count > 400)
          fail($sformatf("queue %0d: no descriptor within 400 cycles of its release", queue));
      end
      if (latency_last > latency_worst)
        latency_worst = latency_last;
      drain("latency trial", 2000);
    end
    $display("latency: 64 releases, worst %0d core cycles", latency_worst);
    $display("FIGURE doorbell_latency_cycles %0d", latency_worst);
    if (latency_worst > 10)
      fail($sformatf("doorbell to first beat took %0d core cycles, over 10", latency_worst));
  endtask

  // core reset alone in mid-traffic
  task automatic run_core_reset();
    int reads_at_reset;
    int pending_at_reset;
    int filling;
    real phase;
    rt_min = 20;
    rt_max = 80;
    cpl_min = 10;
    cpl_max = 100;
    tx_ready_pct = 50;
    ctx_latency = 12;
    set_context_base(CONTEXT_BASE_A);
    for (int queue = 0; queue < 16; queue++) begin
      configure(queue, 4, 16'h0200 + queue * 3);
      enable_queue(queue);
    end
    flush_stream();
    for (int queue = 0; queue < 16; queue++)
      post(queue, 8, 1'b0);
    flush_stream();
    while (out_since_reset < 24)
      @(posedge clk);

    // Core reset with all three kinds outstanding
    // Completions of queue 0's context are held, at least sixteen reads of queues 1 to 15 are frozen, and the
    // fill of a new context is kept in flight by a long fill latency when rst_n falls. The partners drop all of
    // them, and nothing that was issued before the reset may come out after it.
    wait_released("traffic before the core reset", 5000);
    completion_hold[16'h0200] = 1'b1;
    post(0, 4, 1'b0);
    for (int queue = 1; queue < 16; queue++) begin
      dma_freeze[queue] = 1'b1;
      post(queue, 2, 1'b0);
    end
    for (int queue = 1; queue < 16; queue++)
      wait_reading(queue, 500);
    for (int queue = 1; queue < 9; queue++)
      post(queue, 1, 1'b0);
    for (int wait_count = 0; context_pending[16'h0200] == 0; wait_count++) begin
      @(posedge clk);
      if (wait_count > 2000)
        fail("bench: no descriptor of context 0x0200 out before the reset");
    end
    for (int queue = 0; queue < 16; queue++)
      while (!context_filled[sw_dest[queue]])
        @(posedge clk);
    ctx_latency = 5000;
    filling = 16'h0250;
    configure(16, 4, filling);
    enable_queue(16);
    post(16, 2, 1'b0);
    for (int wait_count = 0; !(fill_busy && fill_ctx == filling); wait_count++) begin
      @(posedge clk);
      if (wait_count > 3000)
        fail($sformatf("bench: fill of context 0x0250 not issued before the reset (fill of %h in flight %0b, queue 16 fetch %0d arrived %0d)",
                       fill_ctx, fill_busy, q_fetch[16], q_arrived[16]));
    end
    wait_cycles(random_range(2, 30));
    reads_at_reset = live_reads;
    pending_at_reset = pending_total;
    if (reads_at_reset < 16 || !fill_busy || pending_at_reset == 0)
      fail($sformatf("bench: %0d reads, fill %0b and %0d completions outstanding at the reset", reads_at_reset, fill_busy,
                     pending_at_reset));

    // reset the core at an odd phase
    #(real'(random_range(50, 950)) / 1000.0 * clk_period);
    rst_n = 1'b0;
    $display("core_reset: rst_n low after %0d descriptors, with %0d reads, a fill of context %h and %0d completions outstanding",
             out_total, reads_at_reset, filling, pending_at_reset);
    software_reset();
    ctx_latency = 12;

    // offer the first packet while db_ready is low
    repeat (12) @(posedge host_clk);
    configure(0, 4, 16'h0300);
    repeat (28) @(posedge host_clk);
    #(real'(random_range(50, 950)) / 1000.0);
    rst_n = 1'b1;
    flush_stream();
    $display("core_reset: first packet after the reset taken on host edge %0d after rst_n rose", core_accept_after_rise);
    if (core_accept_after_rise < 0 || core_accept_after_rise > 16)
      fail($sformatf("packet offered during the core reset taken %0d host edges after it ended", core_accept_after_rise));

    // queues come back disabled and the cache empty
    post(0, 4, 1'b0);
    send_word(header(OP_DOORBELL, 1, 1'b0, 16'd3), 1'b1);
    flush_stream();
    wait_cycles(200);
    if (out_since_reset != 0 || live_reads != 0)
      fail($sformatf("%0d descriptors and %0d reads after the reset from disabled queues", out_since_reset, live_reads));
    enable_queue(0);
    wait_released("queue 0 after the core reset", 3000);

    // traffic on the default context base, including the contexts that were filling and waiting
    tx_ready_pct = 100;
    for (int queue = 1; queue < 17; queue++) begin
      configure(queue, 4, queue == 16 ? filling : queue == 1 ? 16'h0200 : 16'h0300 + queue * 3);
      enable_queue(queue);
    end
    flush_stream();
    traffic(0, 17, 12, 1, 4);
    drain("core_reset", 20000);

    // Every pending index is free again: 256 descriptors wait for their completions at once.
    for (int queue = 0; queue < 16; queue++)
      completion_hold[sw_dest[queue]] = 1'b1;
    for (int queue = 0; queue < 16; queue++)
      post(queue, 16, 1'b0);
    for (int wait_count = 0; pending_total < 256; wait_count++) begin
      @(posedge clk);
      if (wait_count > 5000)
        fail($sformatf("only %0d descriptors out after the reset with their completions held, short of 256", pending_total));
    end
    for (int queue = 0; queue < 16; queue++)
      completion_hold[sw_dest[queue]] = 1'b0;
    drain("all pending indices after the reset", 5000);
    $display("core_reset: %0d descriptors correct after the reset, 256 pending at once", out_since_reset);

    // Short and unordered resets of one domain, core side
    // rst_n is low for one core cycle, so that a single edge samples it, at four phases of the core clock.
    // Meanwhile the scratch queues change rings and the traffic queues take doorbells. Words taken before
    // db_ready closes are lost, and no word from before the reset may run after it.
    tx_ready_pct = 60;
    stream_first = 0;
    stream_count = 16;
    scratch_first = 224;
    scratch_count = 32;
    for (int queue = 0; queue < 17; queue++)
      disable_queue(queue);
    for (int queue = 0; queue < 16; queue++) begin
      configure(queue, 4, 16'h0200 + queue * 3);
      enable_queue(queue);
    end
    flush_stream();
    for (int pulse = 0; pulse < 4; pulse++) begin
      stream_start(1);
      for (int wait_count = 0; out_since_reset < 60 || live_reads == 0 || pending_total == 0; wait_count++) begin
        @(posedge clk);
        if (wait_count > 5000)
          fail("bench: no traffic before a short core reset");
      end
      phase = (0.1 + 0.27 * real'(pulse)) * clk_period;
      forever begin
        @(posedge clk);
        #(phase);
        if (packet_words == 0 && (!db_valid || db_shown[64]))
          break;
      end
      rst_n = 1'b0;
      purge_stream();
      stream_mode = 2;
      software_reset();
      #(clk_period);
      rst_n = 1'b1;
      for (int wait_count = 0; core_accept_after_rise < 0; wait_count++) begin
        @(posedge host_clk);
        if (wait_count > 40)
          fail("bench: no doorbell offered after a short core reset");
      end
      repeat (16) @(posedge host_clk);
      stream_stop();
      wait_cycles(100);
      $display("core_reset: pulse %0d at %0.2f of the core cycle, db_ready closed on host edge %0d after the fall, first word taken %0d edges after the rise",
               pulse, phase / clk_period, db_closed_at_edge, core_accept_after_rise);
      if (out_since_reset != 0 || live_reads != 0)
        fail($sformatf("%0d descriptors and %0d reads after a short core reset, with no queue enabled", out_since_reset, live_reads));

      // every queue gets a new ring, which an enable replayed from before the reset would refuse
      for (int queue = 0; queue < 16; queue++) begin
        configure(queue, 4, 16'h0200 + queue * 3);
        enable_queue(queue);
      end
      for (int queue = scratch_first; queue < scratch_first + scratch_count; queue++) begin
        configure(queue, 3, scratch_dest(queue));
        enable_queue(queue);
        post(queue, 2, 1'b0);
        scratch_on[queue] = 1'b1;
      end
      tx_ready_pct = 100;
      traffic(0, 16, 4, 1, 4);
      drain("after a short core reset", 10000);
      tx_ready_pct = 60;
    end
    $display("core_reset: 4 short pulses, %0d core resets in all", core_pulses);
  endtask

  // host reset alone in mid-traffic
  task automatic run_host_reset();
    longint out_at_reset;
    logic [63:0] word;
    rt_min = 20;
    rt_max = 80;
    cpl_min = 10;
    cpl_max = 100;
    tx_ready_pct = 30;
    ctx_latency = 12;
    set_context_base(CONTEXT_BASE_A);
    for (int queue = 0; queue < 32; queue++) begin
      configure(queue, 4, 16'h0180 + queue);
      enable_queue(queue);
    end
    flush_stream();
    for (int queue = 0; queue < 32; queue++)
      post(queue, 8, 1'b0);
    flush_stream();
    while (out_since_reset < 16)
      @(posedge clk);

    // doorbells that change nothing, then half a packet
    for (int number = 0; number < 30; number++)
      release_queue(number % 32);
    word = header(OP_CONTEXT_BASE, 0, 1'b0, 16'd0);
    word[40:32] = 9'd0;
    send_word(word, 1'b0);
    while (db_queue.size() > 0)
      @(posedge host_clk);
    #(real'(random_range(50, 1950)) / 1000.0);
    host_rst_n = 1'b0;
    out_at_reset = out_total;
    $display("host_reset: host_rst_n low after %0d descriptors, %0d reads in flight", out_total, live_reads);

    // offer a doorbell through the reset
    repeat (8) @(posedge host_clk);
    post(5, 4, 1'b0);
    repeat (32) @(posedge host_clk);
    #(real'(random_range(50, 1950)) / 1000.0);
    host_rst_n = 1'b1;
    if (out_total == out_at_reset)
      fail("no descriptor left during the host reset");
    flush_stream();
    $display("host_reset: %0d descriptors left during the reset; first word after it taken on host edge %0d",
             out_total - out_at_reset, host_accept_after_rise);
    if (host_accept_after_rise < 1 || host_accept_after_rise > 16)
      fail($sformatf("word offered through the host reset taken %0d host edges after host_rst_n rose", host_accept_after_rise));

    // core state kept: old queues go on, new contexts fill from the same base
    tx_ready_pct = 100;
    for (int queue = 32; queue < 48; queue++) begin
      configure(queue, 4, 16'h0280 + queue);
      enable_queue(queue);
    end
    flush_stream();
    traffic(0, 48, 4, 1, 4);
    drain("host_reset", 20000);

    // Short and unordered resets of one domain, host side
    // host_rst_n is low for 1.5 ns, so that a single host edge samples it, at five phases of the host clock.
    // The scratch queues change rings and are enabled and disabled until shortly before each pulse, and
    // doorbells alone run through it, since a doorbell that is lost is repaired by the next one. No earlier
    // word may run again after the pulse.
    tx_ready_pct = 40;
    stream_first = 0;
    stream_count = 32;
    scratch_first = 208;
    scratch_count = 32;
    for (int pulse = 0; pulse < 5; pulse++) begin
      stream_start(1);
      wait_cycles(500);
      stream_start(2);
      repeat (12) @(posedge host_clk);
      out_at_reset = out_total;
      $display("host_reset: pulse %0d, host_rst_n low for 1.5 ns from %0.2f ns after a host edge", pulse, 0.55 + 0.3 * real'(pulse));
      #(0.55 + 0.3 * real'(pulse));
      host_rst_n = 1'b0;
      #1.5;
      host_rst_n = 1'b1;
      repeat (24) @(posedge host_clk);
      stream_stop();
      $display("host_reset: pulse %0d at %0.2f ns after a host edge, first word taken %0d host edges after the rise, %0d descriptors out meanwhile",
               pulse, 0.55 + 0.3 * real'(pulse), host_accept_after_rise, out_total - out_at_reset);

      // Lost doorbells are repeated. Every scratch queue gets one more descriptor, which a disabled one must
      // not read until it is enabled, whatever ran again.
      for (int queue = 0; queue < 32; queue++)
        release_queue(queue);
      for (int queue = scratch_first; queue < scratch_first + scratch_count; queue++)
        if (q_configured[queue])
          post(queue, 1, 1'b0);
      flush_stream();
      wait_cycles(300);
      for (int queue = scratch_first; queue < scratch_first + scratch_count; queue++)
        if (q_configured[queue] && !scratch_on[queue]) begin
          enable_queue(queue);
          scratch_on[queue] = 1'b1;
        end
      wait_released("after a short host reset", 5000);
    end
    tx_ready_pct = 100;
    drain("host_reset pulses", 10000);
    $display("host_reset: 5 short pulses, %0d host resets in all", host_pulses);
  endtask

  // release, then hold, while the read is in flight
  task automatic run_release_hold();
    int queue;
    int first;
    int second;
    logic [15:0] start;
    rt_min = 30;
    rt_max = 60;
    cpl_min = 10;
    cpl_max = 50;
    ctx_latency = 12;
    set_context_base(CONTEXT_BASE_A);
    for (queue = 0; queue < 8; queue++) begin
      configure(queue, 6, 16'h0040 + queue * 5);
      enable_queue(queue);
      post(queue, 1, 1'b0);
    end
    drain("release_hold warm-up", 5000);
    for (int trial = 0; trial < 24; trial++) begin
      queue = trial % 8;
      first = random_range(1, 4);
      second = random_range(1, 4);
      dma_freeze[queue] = 1'b1;
      case (trial % 3)
        0: begin
          post(queue, first, 1'b0);
          wait_reading(queue, 500);
          post(queue, second, 1'b1);
          flush_stream();
          wait_cycles(30);
          dma_freeze[queue] = 1'b0;
          wait_released($sformatf("queue %0d released before a hold doorbell", queue), 400);
          wait_cycles(100);
          release_queue(queue);
        end
        1: begin
          post(queue, first, 1'b1);
          wait_reading(queue, 500);
          release_queue(queue);
          flush_stream();
          wait_cycles(30);
          dma_freeze[queue] = 1'b0;
          wait_released($sformatf("queue %0d released while its held read was in flight", queue), 400);
        end
        default: begin
          post(queue, first, 1'b0);
          wait_reading(queue, 500);
          post(queue, second, 1'b1);
          release_queue(queue);
          flush_stream();
          dma_freeze[queue] = 1'b0;
        end
      endcase
      drain("release_hold trial", 3000);
    end
    $display("release_hold: 24 trials on 8 queues");

    // release doorbells 0 to 15 host cycles behind a hold doorbell, across the held prefetch
    for (int gap = 0; gap < 32; gap++) begin
      queue = gap % 8;
      post(queue, random_range(1, 4), 1'b1);
      repeat (gap / 2) @(posedge host_clk);
      release_queue(queue);
      drain("release behind a hold doorbell", 3000);
    end
    $display("release_hold: 32 releases 0 to 15 host cycles behind a hold doorbell");

    // random batches, holds and releases on rings of 2 to 16, so that reads meet every limit
    for (int queue = 8; queue < 12; queue++) begin
      configure(queue, queue - 7, 16'h0048 + queue);
      enable_queue(queue);
    end
    flush_stream();
    dma_ready_pct = 50;
    for (int step = 0; step < 300; step++) begin
      queue = 8 + random_range(0, 3);
      first = random_range(1, sw_size[queue]);
      if (ring_space(queue) >= first)
        post(queue, first, chance(40));
      else if (chance(50))
        release_queue(queue);
      if (chance(30))
        wait_cycles(random_range(1, 20));
    end
    for (int queue = 8; queue < 12; queue++)
      release_queue(queue);
    drain("random batches", 5000);
    dma_ready_pct = 100;
    $display("release_hold: 300 random batches on rings of 2 to 16");

    // A second held read, first beyond the release index and then also at the ring end
    // Queue 3 (ring 64) and queue 10 (ring 8) hold k descriptors, which are read, and then m more. The second
    // read stops four beyond the release index, and on queue 10 it starts two slots before the ring end.
    for (int pass = 0; pass < 2; pass++)
      for (int ahead = 1; ahead < 4; ahead++)
        for (int more = 1; more < 5; more++) begin
          queue = pass == 0 ? 3 : 10;
          if (pass == 1) begin
            first = int'(16'(6 - ahead - int'(sw_producer[queue]))) % 8;
            if (first > 0) begin
              post(queue, first, 1'b0);
              drain("queue 10 to its slot", 2000);
            end
          end
          start = sw_producer[queue];
          post(queue, ahead, 1'b1);
          wait_delivered(queue, 500);
          post(queue, more, 1'b1);
          flush_stream();
          wait_cycles(100);
          if (q_fetch[queue] != start + 16'(ahead + more > 4 ? 4 : ahead + more))
            fail($sformatf("queue %0d fetched %0d beyond its release index after holds of %0d and %0d, expected %0d", queue,
                           16'(q_fetch[queue] - start), ahead, more, ahead + more > 4 ? 4 : ahead + more));
          release_queue(queue);
          drain("second held read", 2000);
        end
    $display("release_hold: second held reads 1 to 3 beyond the release index, in a ring and at its end");
  endtask

  // queue of member k of set s in the held mark check
  function automatic int mark_queue(int set, int member);
    return 108 + 32 * member + set;
  endfunction

  // 64 held queues and four held destinations in one set, then released traffic
  task automatic run_held_starve();
    logic [15:0] fetch_seen [32];
    int x_member;
    rt_min = 20;
    rt_max = 60;
    cpl_min = 10;
    cpl_max = 60;
    ctx_latency = 12;
    set_context_base(CONTEXT_BASE_A);
    for (int queue = 0; queue < 96; queue++) begin
      if (queue < 4)
        configure(queue, 4, 32 * queue);
      else if (queue < 64)
        configure(queue, 4, 16'h0800 + 32 * ((queue - 4) / 31) + 1 + (queue - 4) % 31);
      else if (queue < 72)
        configure(queue, 4, 16'h0100 + 32 * (queue - 64));
      else
        configure(queue, 4, 16'h0C00 + (queue - 72));
      enable_queue(queue);
    end
    flush_stream();

    // Stall the output so that each of queues 0 to 3 keeps a released descriptor in its way of set 0, then
    // post one held descriptor on each. The held fetch of queue 3 would hit the last unmarked way.
    cpl_min = 20;
    cpl_max = 20;
    tx_ready_pct = 0;
    for (int queue = 0; queue < 4; queue++) begin
      post(queue, 1, 1'b0);
      wait_delivered(queue, 2000);
      while (!context_filled[32 * queue])
        @(posedge clk);
      post(queue, 1, 1'b1);
      wait_cycles(200);
    end
    $display("held_starve: set 0 pinned, held fetches of queues 0 to 3 reached %0d %0d %0d %0d", q_fetch[0], q_fetch[1], q_fetch[2],
             q_fetch[3]);
    tx_ready_pct = 100;
    wait_released("released descriptors of set 0", 2000);
    while (completion_list.size() > 0)
      @(posedge clk);

    // a fifth context of set 0 must still find a way
    mark_done = 1'b0;
    post(64, 1, 1'b0, 1'b1);
    for (int wait_count = 0; !mark_done; wait_count++) begin
      @(posedge clk);
      if (wait_count > 2000)
        fail("queue 64: no descriptor for a fifth context of set 0 with three ways held");
    end
    $display("held_starve: fifth context of set 0 sent after %0d cycles (limit %0d)", latency_last, 10 + rt_max + ctx_latency + 16);
    if (latency_last > 10 + rt_max + ctx_latency + 16)
      fail($sformatf("fifth context of set 0 took %0d cycles, over the doorbell, round trip and one miss (%0d)", latency_last,
                     10 + rt_max + ctx_latency + 16));
    wait_released("queue 64", 2000);
    cpl_min = 10;
    cpl_max = 60;

    // Held descriptors that would pin the last free way
    // Queues 100 to 102 hold one descriptor each for three contexts of set 9, and queue 103's released
    // descriptors use the fourth way, for context X. Queue 104 is bound to X too and stages held
    // descriptors, whose read must not take X's way, not even by a hit. Queue 105's released work for
    // context Y of the same set must then leave with no release by software. The held doorbell of queue 104
    // comes while queue 103's descriptors wait in the buffer, and again once they have completed.
    for (int queue = 100; queue < 106; queue++) begin
      configure(queue, 4, 16'h1009 + 32 * (queue < 104 ? queue - 100 : queue - 101));
      enable_queue(queue);
    end
    flush_stream();
    for (int trial = 0; trial < 2; trial++) begin
      tx_ready_pct = 0;
      for (int queue = 100; queue < 103; queue++) begin
        post(queue, 1, 1'b1);
        wait_delivered(queue, 2000);
      end
      post(103, 2, 1'b0);
      wait_delivered(103, 2000);
      while (!context_filled[16'h1069])
        @(posedge clk);
      if (trial == 0) begin
        post(104, 2, 1'b1);
        wait_cycles(300);
      end
      tx_ready_pct = 100;
      wait_released("queue 103 on context X", 2000);
      while (completion_list.size() > 0)
        @(posedge clk);
      if (trial == 1) begin
        post(104, 2, 1'b1);
        wait_cycles(300);
      end
      $display("held_starve: set 9 has three held ways and X's way, queue 104's held read of X reached index %0d", q_fetch[104]);
      mark_done = 1'b0;
      post(105, 1, 1'b0, 1'b1);
      for (int wait_count = 0; !mark_done; wait_count++) begin
        @(posedge clk);
        if (wait_count > 2000)
          fail("queue 105: released work for context Y of set 9 stuck behind held descriptors, which pin every way of the set");
      end
      $display("held_starve: queue 105's work for context Y left %0d cycles after its doorbell, with no release", latency_last);
      for (int queue = 100; queue < 105; queue++)
        release_queue(queue);
      drain("held descriptors of set 9 released", 3000);
    end

    // A hold doorbell far ahead releases the first two descriptors and holds the rest, and a release
    // doorbell followed at once by a hold doorbell does the same. No read crosses the release index.
    configure(106, 6, 16'h10AA);
    enable_queue(106);
    flush_stream();
    post(106, 17, 1'b1);
    wait_released("queue 106 released below a hold doorbell", 2000);
    wait_cycles(200);
    if (q_out[106] != 16'd2 || q_fetch[106] != 16'd6)
      fail($sformatf("queue 106 sent %0d and fetched %0d after a hold doorbell 17 ahead, expected 2 and 6", q_out[106], q_fetch[106]));
    release_queue(106);
    drain("queue 106 released", 2000);
    for (int trial = 0; trial < 6; trial++) begin
      post(106, 1 + trial % 3, 1'b0);
      post(106, 1 + trial % 4, 1'b1);
      wait_released("queue 106 release and hold", 2000);
      wait_cycles(60);
      release_queue(106);
      drain("queue 106 released", 2000);
    end
    $display("held_starve: reads of queue 106 kept to one side of the release index");

    // stage held descriptors everywhere
    for (int queue = 0; queue < 64; queue++)
      post(queue, 6, 1'b1);
    flush_stream();
    wait_cycles(1500);
    $display("held_starve: %0d held descriptors buffered by 64 held queues, at most %0d held contexts in one set", held_buffered_total(),
             held_set_peak);

    // released traffic must still flow
    for (int queue = 64; queue < 96; queue++)
      post(queue, 8, 1'b0);
    wait_released("released traffic beside 64 held queues", 20000);
    $display("held_starve: released traffic done at cycle %0d", cycle);
    for (int queue = 0; queue < 64; queue++)
      release_queue(queue);
    drain("held_starve", 20000);

    // A released hit keeps a way marked held, in every way of every set
    // Four contexts of a set take all its ways. Three are marked by held reads, which are released while the
    // output is stalled, a fourth context X keeps the last way busy with a released descriptor, and released
    // reads then hit the three marked ways. Every mark must stay, so a held read of X, the last unmarked way,
    // is passed over. Eight sets go at a time, and X moves from the fourth context to the first, so that every
    // way of every set takes a released hit while marked.
    for (int set = 0; set < 32; set++)
      for (int member = 0; member < 4; member++) begin
        configure(mark_queue(set, member), 4, 16'h1400 + set + 32 * member);
        enable_queue(mark_queue(set, member));
      end
    for (int batch = 0; batch < 4; batch++) begin
      configure(236 + batch, 4, 16'h1500 + (8 * batch + 8) % 32);
      enable_queue(236 + batch);
    end
    flush_stream();
    for (int batch = 0; batch < 4; batch++)
      for (int pass = 0; pass < 2; pass++) begin
        x_member = pass == 0 ? 3 : 0;
        tx_ready_pct = 0;

        // Fill the way out with a context of another set first. A marked way whose only descriptor left
        // the buffer would drop its mark, as its reference count returns to zero.
        post(236 + batch, 6, 1'b0);
        wait_delivered(236 + batch, 2000);
        wait_cycles(20);

        // mark three ways of each set, eight held descriptors at a time
        for (int member = 0; member < 4; member++)
          if (member != x_member) begin
            for (int set = 8 * batch; set < 8 * batch + 8; set++)
              post(mark_queue(set, member), 1, 1'b1);
            for (int set = 8 * batch; set < 8 * batch + 8; set++)
              wait_delivered(mark_queue(set, member), 2000);
            for (int set = 8 * batch; set < 8 * batch + 8; set++)
              release_queue(mark_queue(set, member));
            flush_stream();
          end

        // keep X busy, then hit the marked ways with released reads
        for (int set = 8 * batch; set < 8 * batch + 8; set++)
          post(mark_queue(set, x_member), 1, 1'b0);
        for (int member = 0; member < 4; member++)
          if (member != x_member)
            for (int set = 8 * batch; set < 8 * batch + 8; set++)
              post(mark_queue(set, member), 1, 1'b0);
        for (int member = 0; member < 4; member++)
          for (int set = 8 * batch; set < 8 * batch + 8; set++)
            wait_delivered(mark_queue(set, member), 2000);

        // held reads of X wait
        for (int set = 8 * batch; set < 8 * batch + 8; set++) begin
          fetch_seen[set] = q_fetch[mark_queue(set, x_member)];
          post(mark_queue(set, x_member), 1, 1'b1);
        end
        flush_stream();
        wait_cycles(200);
        for (int set = 8 * batch; set < 8 * batch + 8; set++)
          if (q_fetch[mark_queue(set, x_member)] != fetch_seen[set])
            fail($sformatf("held read of context %h took the last unmarked way of set %0d after released hits on its three held ways",
                           16'h1400 + set + 32 * x_member, set));
        tx_ready_pct = 100;
        for (int set = 8 * batch; set < 8 * batch + 8; set++)
          release_queue(mark_queue(set, x_member));
        drain("held marks after released hits", 3000);
      end
    $display("held_starve: every way of every set kept its held mark through a released hit");
  endtask

  // post one descriptor and wait for its read, holding back the response if asked
  task automatic post_single_read(int queue, bit freeze);
    longint deadline;
    dma_freeze[queue] = freeze;
    post(queue, 1, 1'b0);
    deadline = cycle + 1000;
    while (q_fetch[queue] != sw_producer[queue]) begin
      @(posedge clk);
      if (cycle > deadline)
        fail($sformatf("queue %0d: no read of index %0d within 1000 cycles (%0d reads in flight)", queue, q_fetch[queue], live_reads));
    end
    if (freeze) begin
      freeze_reads(queue);
      dma_freeze[queue] = 1'b0;
    end
  endtask

  // DMA responses out of tag order, with backpressure everywhere
  task automatic run_reorder();
    int size_code;
    int gap;
    longint out_before;
    longint first_fetched [QUEUE_SPACE];
    bit gap_seen [BUFFER_SLOTS];
    rt_min = 10;
    rt_max = 120;
    reorder_mode = 1;
    dma_ready_pct = 70;
    ctx_ready_pct = 80;
    tx_ready_pct = 60;
    db_gap_pct = 20;
    ctx_latency = 10;
    cpl_min = 0;
    cpl_max = 100;
    err_pct = 5;
    set_context_base(CONTEXT_BASE_A);
    for (int queue = 0; queue < 48; queue++) begin
      size_code = queue % 6;
      configure(queue, size_code, queue % 2 == 0 ? 3 + 32 * (queue % 12 / 2) : 16'h0101 + queue % 6);
      enable_queue(queue);
    end
    flush_stream();
    $display("reorder: 48 queues, rings of 2 to 32, responses in random order");
    traffic(0, 48, 16, 1, 4);
    reorder_mode = 2;
    $display("reorder: responses newest first");
    traffic(0, 48, 8, 1, 4);

    // bursts on one queue, so that its own reads overtake each other
    dma_ready_pct = 100;
    for (int burst = 0; burst < 6; burst++) begin
      reorder_mode = 1 + burst % 2;
      post(5, 16, 1'b0);
      post(11, 16, burst % 3 == 0);
      if (burst % 3 == 0)
        release_queue(11);
    end
    drain("reorder", 30000);

    // the same with the output stalled, so that a whole ring of one queue sits in the buffer
    for (int burst = 0; burst < 4; burst++) begin
      reorder_mode = 1 + burst % 2;
      tx_ready_pct = 0;
      post(5, 16, 1'b0);
      post(5, 8, 1'b0);
      wait_delivered(5, 3000);
      wait_cycles(20);
      tx_ready_pct = 60;
      drain("reorder with the output stalled", 3000);
    end

    // one descriptor on each of 48 queues, twice, with a long round trip, for many reads in flight
    rt_min = 300;
    rt_max = 400;
    reorder_mode = 1;
    for (int round = 0; round < 2; round++) begin
      for (int queue = 0; queue < 48; queue++)
        post(queue, 1, 1'b0);
      wait_cycles(100);
    end
    drain("long round trip", 5000);
    $display("reorder: %0d reads in flight at most", live_peak);

    // Two queues of one destination wait for the same fill, so the descriptor fetched first must leave first
    // although its read is answered last.
    rt_min = 20;
    rt_max = 30;
    ctx_latency = 150;
    configure(48, 3, 16'h0A17);
    configure(49, 3, 16'h0A17);
    enable_queue(48);
    enable_queue(49);
    flush_stream();
    dma_freeze[49] = 1'b1;
    post(49, 1, 1'b0);
    wait_reading(49, 500);
    post(48, 1, 1'b0);
    wait_delivered(48, 500);
    dma_freeze[49] = 1'b0;
    wait_delivered(49, 500);
    if (!fill_busy || context_filled[16'h0A17])
      fail("bench: both reads answered after the fill of context 0x0A17 returned");
    while (q_out[48] == 16'd0 && q_out[49] == 16'd0)
      @(posedge clk);
    if (last_out_queue != 49)
      fail($sformatf("queue %0d left first, but queue 49 was fetched first and both waited for one fill", last_out_queue));
    drain("one fill for two queues", 3000);
    ctx_latency = 10;

    // Each queue's second read must follow its first whatever was fetched between them. The first reads
    // stay unanswered and the second ones are issued newest queue first, so the gaps run 0, 2, 4 and so on,
    // and a filler read in the second pass gives the odd gaps. No descriptor may leave before the thaw.
    for (int queue = 56; queue < 88; queue++) begin
      configure(queue, 3, 16'h0A40);
      enable_queue(queue);
    end
    flush_stream();
    for (int number = 0; number < BUFFER_SLOTS; number++)
      gap_seen[number] = 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      out_before = out_total;
      for (int queue = 56; queue < 88 - pass; queue++) begin
        post_single_read(queue, 1'b1);
        first_fetched[queue] = fetched_total;
      end
      if (pass == 1)
        post_single_read(87, 1'b1);
      for (int queue = 87 - pass; queue >= 56; queue--) begin
        gap = int'(fetched_total - first_fetched[queue]);
        gap_seen[gap] = 1'b1;
        post_single_read(queue, 1'b0);
      end
      while (live_reads > 32)
        @(posedge clk);
      wait_cycles(30);
      if (out_total != out_before)
        fail($sformatf("%0d descriptors left while the first read of each of their queues was unanswered", out_total - out_before));
      $display("reorder: %0d second reads wait behind unanswered first reads, pass %0d", 32 - pass, pass);
      thaw_reads();
      drain("second reads behind first reads", 3000);
    end
    for (int number = 0; number < BUFFER_SLOTS - 1; number++)
      if (!gap_seen[number])
        fail($sformatf("bench: no second read followed its queue's first read after %0d other descriptors", number));
    $display("reorder: %0d reads answered while an older read of their queue was in flight", same_queue_reorders);
    if (same_queue_reorders < 20)
      fail($sformatf("bench: only %0d reads overtook an older read of their own queue", same_queue_reorders));
  endtask

  // completions back to back with dispatches to one destination
  task automatic run_cpl_b2b();
    bit offsets_seen [9];
    int shift;
    int target;
    int offset;
    int covered;
    int trials;
    rt_min = 12;
    rt_max = 30;
    cpl_min = 0;
    cpl_max = 3;
    ctx_latency = 12;
    set_context_base(CONTEXT_BASE_A);
    for (int queue = 0; queue < 4; queue++) begin
      configure(queue, 5, 16'h0007);
      enable_queue(queue);
    end
    flush_stream();
    $display("cpl_b2b: 640 descriptors to context 7, completions 0 to 3 cycles after the last beat");
    traffic(0, 4, 160, 1, 4);
    drain("cpl_b2b", 20000);

    // Completion of the only pending descriptor A near the dispatch of B behind it. B waits held until a
    // release doorbell, and A's completion follows that doorbell after a delay steered to cover -4 to +4 cycles
    // around B's beat 0.
    for (int offset = 0; offset < 9; offset++)
      offsets_seen[offset] = 1'b0;
    shift = 6;
    trials = 0;
    for (int trial = 0; trial < 40; trial++) begin
      trials++;
      target = -4 + trial % 9;
      for (int offset = 0; offset < 9 && offsets_seen[target + 4]; offset++)
        target = -4 + (target + 5) % 9;
      completion_hold[16'h0007] = 1'b1;
      post(0, 1, 1'b0);
      post(0, 1, 1'b1);
      wait_delivered(0, 2000);
      while (q_out[0] != sw_producer[0] - 16'd1)
        @(posedge clk);
      wait_cycles(random_range(4, 12));
      cpl_release_delay = target + shift > 0 ? target + shift : 0;
      cpl_release_dest = 16'h0007;
      cpl_accept_cycle = 0;
      host_stretch = real'(random_range(0, 999)) / 1000.0 * clk_period;
      repeat (2) @(posedge host_clk);
      mark_done = 1'b0;
      release_queue(0, 1'b1);
      while (!mark_done || cpl_accept_cycle == 0)
        @(posedge clk);
      offset = int'(cpl_accept_cycle - mark_beat_cycle);
      shift += target - offset;
      if (offset >= -4 && offset <= 4)
        offsets_seen[offset + 4] = 1'b1;
      drain("completion beside a dispatch", 2000);
      covered = 0;
      foreach (offsets_seen[number])
        covered += int'(offsets_seen[number]);
      if (covered == 9)
        break;
    end
    if (covered != 9)
      fail($sformatf("bench: completion of A reached only %0d of the offsets -4 to +4 around beat 0 of B", covered));
    $display("cpl_b2b: completion of the only pending descriptor accepted -4 to +4 cycles around the next beat 0, %0d trials", trials);

    // with all 256 pending indices in use, dispatch waits
    for (int queue = 11; queue < 19; queue++) begin
      configure(queue, 6, 16'h0007);
      enable_queue(queue);
    end
    flush_stream();
    completion_hold[16'h0007] = 1'b1;
    for (int queue = 11; queue < 19; queue++)
      post(queue, 40, 1'b0);
    for (int wait_count = 0; pending_total < 256; wait_count++) begin
      @(posedge clk);
      if (wait_count > 5000)
        fail($sformatf("only %0d descriptors out with their completions held", pending_total));
    end
    wait_cycles(300);
    if (pending_total != 256)
      fail($sformatf("%0d descriptors uncompleted, over the 256 pending indices", pending_total));
    completion_hold[16'h0007] = 1'b0;
    drain("pending table full", 20000);
    $display("cpl_b2b: dispatch waited with 256 descriptors uncompleted");

    // its context must now be evictable, and come back with its sequence
    for (int queue = 4; queue < 11; queue++) begin
      configure(queue, 3, 16'h0027 + 32 * (queue - 4));
      enable_queue(queue);
    end
    flush_stream();
    traffic(0, 11, 24, 1, 2);
    drain("cpl_b2b eviction", 20000);

    // every way of set 7 in use at once, which needs context 7 evictable
    for (int queue = 4; queue < 8; queue++) begin
      completion_hold[16'h0027 + 32 * (queue - 4)] = 1'b1;
      post(queue, 1, 1'b0);
    end
    for (int wait_count = 0; pending_total < 4; wait_count++) begin
      @(posedge clk);
      if (wait_count > 3000)
        fail($sformatf("only %0d of four contexts of set 7 hold a way at once", pending_total));
    end
    for (int queue = 4; queue < 8; queue++)
      completion_hold[16'h0027 + 32 * (queue - 4)] = 1'b0;
    drain("four ways of set 7", 2000);
    $display("cpl_b2b: 8 contexts through set 7 afterwards, %0d fills and %0d writebacks", fills_total, writebacks_total);

    // Give every way of the cache a list ten deep, then hold 128 new contexts, four to a set, with two
    // descriptors each. Every way must be evicted and filled again, so any way or pending index that a list or
    // a reference count kept would stop the last of them.
    cpl_min = 0;
    cpl_max = 20;
    for (int number = 0; number < 128; number++) begin
      configure(128 + number, 4, 16'h1000 + number);
      enable_queue(128 + number);
    end
    flush_stream();
    for (int pass = 0; pass < 6; pass++) begin
      for (int number = 0; number < 128; number++)
        if (number % 32 / 6 == pass) begin
          completion_hold[16'h1000 + number] = 1'b1;
          post(128 + number, 10, 1'b0);
        end
      wait_released("ten-deep lists", 5000);
      for (int number = 0; number < 128; number++)
        completion_hold[16'h1000 + number] = 1'b0;
      drain("ten-deep lists", 5000);
    end

    // move the queues to new contexts
    for (int number = 0; number < 128; number++)
      disable_queue(128 + number);
    flush_stream();
    wait_cycles(WRITE_AFTER_DISABLE + 8);
    for (int number = 0; number < 128; number++) begin
      sw_disable_sent[128 + number] = 1'b0;
      configure(128 + number, 4, 16'h1080 + number);
      enable_queue(128 + number);
    end
    flush_stream();
    for (int number = 0; number < 128; number++) begin
      completion_hold[16'h1080 + number] = 1'b1;
      post(128 + number, 2, 1'b0);
    end
    for (int wait_count = 0; pending_total < 256; wait_count++) begin
      @(posedge clk);
      if (wait_count > 10000)
        fail($sformatf("only %0d of 256 descriptors out with 128 new contexts taking every way", pending_total));
    end
    for (int number = 0; number < 128; number++)
      completion_hold[16'h1080 + number] = 1'b0;
    drain("every way held", 5000);
    $display("cpl_b2b: every way took a ten-deep list, then 128 new contexts took every way and all 256 pending indices, %0d fills", fills_total);
  endtask

  // context and queue of member k of set s in the LRU check, and the set's ways oldest first
  int lru_member [32][4];
  int lru_order [32][4];

  function automatic int lru_context(int set, int member);
    return 16'h0E00 + set + 32 * member;
  endfunction

  function automatic int lru_queue(int set, int member);
    return 64 + 32 * member + set;
  endfunction

  function automatic void lru_touch(int set, int way);
    int position;
    position = 0;
    while (lru_order[set][position] != way)
      position++;
    for (; position < 3; position++)
      lru_order[set][position] = lru_order[set][position + 1];
    lru_order[set][3] = way;
  endfunction

  // more destinations than ways in one set, every victim dirty
  task automatic run_thrash();
    longint fills_before;
    int other;
    int victim;
    int posted [8];
    int remaining;
    int idle;
    int first;
    int last;
    real interval;
    rt_min = 12;
    rt_max = 20;
    cpl_min = 1;
    cpl_max = 4;
    ctx_latency = 16;
    set_context_base(CONTEXT_BASE_A);
    for (int queue = 0; queue < 8; queue++) begin
      configure(queue, 3, 5 + 32 * queue);
      enable_queue(queue);
      posted[queue] = 0;
    end
    flush_stream();
    $display("thrash: 8 queues on 8 contexts of set 5, fill latency %0d", ctx_latency);

    // Post for a context only once its last descriptor has left and it has been written back, so that every
    // descriptor misses.
    remaining = 8 * 40;
    idle = 0;
    while (remaining > 0 && idle < 1000) begin
      idle++;
      for (int queue = 0; queue < 8; queue++)
        if (posted[queue] < 40 && !context_resident[5 + 32 * queue] && q_out[queue] == sw_producer[queue] &&
            q_producer[queue] == sw_producer[queue]) begin
          post(queue, 1, 1'b0);
          posted[queue]++;
          remaining--;
          idle = 0;
        end
      @(posedge host_clk);
    end
    drain("thrash", 30000);

    // miss rate over the middle of the run
    first = 16;
    last = fill_cycles.size() - 16;
    if (last <= first + 16)
      fail($sformatf("only %0d fills for 320 descriptors on 8 contexts of one set", fill_cycles.size()));
    interval = real'(fill_cycles[last] - fill_cycles[first]) / real'(last - first);
    $display("thrash: %0d fills, %0d writebacks for %0d descriptors, %0.2f cycles a miss (limit %0d)", fills_total,
             writebacks_total, out_total, interval, ctx_latency + 16);
    if (out_total < 200)
      fail($sformatf("only %0d descriptors went through the thrashed set", out_total));
    if (fills_total != out_total)
      fail($sformatf("%0d fills for %0d descriptors that each had to miss", fills_total, out_total));
    if (writebacks_total < fills_total - 4)
      fail($sformatf("%0d writebacks for %0d fills of dirty victims", writebacks_total, fills_total));
    if (interval > real'(ctx_latency + 16))
      fail($sformatf("one miss every %0.2f cycles, over %0d", interval, ctx_latency + 16));

    // Two lookups close together in set 3, the second for the context just missed or for the victim of that miss.
    // Contexts 0x03, 0x23, 0x43 and 0x63 are touched in that order first, so that 0x03 is the victim.
    configure(8, 4, 16'h0083);
    configure(9, 4, 16'h0083);
    for (int queue = 10; queue < 14; queue++)
      configure(queue, 4, 16'h0003 + 32 * (queue - 10));
    for (int queue = 8; queue < 14; queue++)
      enable_queue(queue);
    flush_stream();
    for (int trial = 0; trial < 12; trial++) begin
      ctx_latency = trial % 3 == 0 ? 1 : trial % 3 == 1 ? 2 : 20;
      for (int queue = 10; queue < 14; queue++) begin
        post(queue, 1, 1'b0);
        drain("set 3 touched", 2000);
      end
      fills_before = fills_total;
      if (trial % 4 >= 2)
        dma_ready_pct = 0;
      post(8, 1, 1'b0);
      post(trial % 2 == 0 ? 9 : 10, 1, 1'b0);
      flush_stream();
      wait_cycles(20);
      dma_ready_pct = 100;
      drain("set 3 lookups", 3000);
      if (fills_total - fills_before != (trial % 2 == 0 ? 1 : 2))
        fail($sformatf("set 3 trial %0d: %0d fills, expected %0d", trial, fills_total - fills_before, trial % 2 == 0 ? 1 : 2));
    end
    $display("thrash: 12 pairs of close lookups in set 3, fill latency 1, 2 and 20, %0d fills in all", fills_total);

    // Least recently used victim in every set
    // A base change empties the cache. Set s then takes contexts 0 to 3 of its own in ways 0 to 3, and hits
    // make way 2s mod 4 the least recently used. Each set in turn then misses on its fifth context, which must
    // write back exactly that way's context. Just before it, a hit on the newest way of another set, whose
    // oldest way differs, must leave the order of set s alone.
    ctx_latency = 4;
    foreach (contexts_used[position])
      context_prepare(CONTEXT_BASE_B, contexts_used[position]);
    set_context_base(CONTEXT_BASE_B);
    flush_stream();
    for (int wait_count = 0; base_pending; wait_count++) begin
      @(posedge clk);
      if (wait_count > 3000)
        fail("base B never applied before the LRU check");
    end
    for (int member = 0; member < 5; member++)
      for (int set = 0; set < 32; set++) begin
        configure(lru_queue(set, member), 3, lru_context(set, member));
        enable_queue(lru_queue(set, member));
      end
    flush_stream();

    // fill every way in order
    for (int member = 0; member < 4; member++) begin
      fills_before = fills_total;
      for (int set = 0; set < 32; set++) begin
        post(lru_queue(set, member), 1, 1'b0);
        lru_member[set][member] = member;
        lru_order[set][member] = member;
      end
      drain("LRU fill", 5000);
      if (fills_total - fills_before != 32)
        fail($sformatf("LRU: %0d fills for context %0d of each set, expected 32", fills_total - fills_before, member));
    end

    // reorder by hits
    fills_before = fills_total;
    for (int step = 1; step < 4; step++) begin
      for (int set = 0; set < 32; set++) begin
        post(lru_queue(set, (2 * set + step) % 4), 1, 1'b0);
        lru_touch(set, (2 * set + step) % 4);
      end
      drain("LRU hits", 3000);
    end
    if (fills_total != fills_before)
      fail($sformatf("LRU: %0d fills for hits on resident contexts", fills_total - fills_before));

    // one miss per set, behind a hit in another set
    for (int set = 0; set < 32; set++) begin
      other = (set + 1) % 32;
      while (lru_order[other][0] == lru_order[set][0])
        other = (other + 1) % 32;
      post(lru_queue(other, lru_member[other][lru_order[other][3]]), 1, 1'b0);
      drain("LRU hit in another set", 2000);
      writeback_contexts.delete();
      fill_contexts.delete();
      victim = lru_order[set][0];
      post(lru_queue(set, 4), 1, 1'b0);
      drain("LRU miss", 2000);
      if (fill_contexts.size() != 1 || fill_contexts[0] != lru_context(set, 4))
        fail($sformatf("LRU: set %0d miss on context %h made %0d fills", set, lru_context(set, 4), fill_contexts.size()));
      if (writeback_contexts.size() != 1 || writeback_contexts[0] != lru_context(set, lru_member[set][victim]))
        fail($sformatf("LRU: set %0d evicted %s, expected context %h of way %0d, the least recently used (ways oldest first %0d %0d %0d %0d)",
                       set, writeback_contexts.size() == 1 ? $sformatf("context %h", writeback_contexts[0]) :
                       $sformatf("%0d contexts", writeback_contexts.size()), lru_context(set, lru_member[set][victim]), victim,
                       lru_order[set][0], lru_order[set][1], lru_order[set][2], lru_order[set][3]));
      lru_member[set][victim] = 4;
      lru_touch(set, victim);
    end
    $display("thrash: every set evicted its least recently used way, with a hit in another set just before");
  endtask

  // configuration edge cases
  logic [67:0] config_words [CONFIG_WORDS];
  logic [63:0] config_expect [160];

  localparam int RING_PRELOAD = 96;

  // every fetched descriptor has left and been completed
  function automatic bit fetched_all_out();
    if (live_reads != 0 || old_fetched != 0 || completion_list.size() != 0 || pending_total != 0 || tx_second)
      return 1'b0;
    for (int queue = 0; queue < QUEUE_SPACE; queue++)
      if (q_out[queue] != q_fetch[queue])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_config();
    int most = 0;
    int longest_wait = 0;
    int dirty_before;
    longint writebacks_before;
    int reads_frozen;
    int words;
    int queues;
    int queue;
    int dest;
    int unused;
    int second;
    logic [63:0] address;
    logic [63:0] entry;
    rt_min = 10;
    rt_max = 60;
    cpl_min = 5;
    cpl_max = 80;
    ctx_latency = 12;
    err_pct = 10;
    set_context_base(CONTEXT_BASE_A);

    // packet stream from the model
    for (int index = 0; index < CONFIG_WORDS; index++)
      config_words[index] = 68'd0;
    for (int index = 0; index < 160; index++)
      config_expect[index] = 64'd0;
    $readmemh("tests/cases/config_packets.hex", config_words);
    $readmemh("tests/cases/config_expect.hex", config_expect);
    words = int'(config_words[0]);
    queues = int'(config_expect[0]);
    if (words < 100 || words >= CONFIG_WORDS || queues < 16 || queues >= 160)
      fail($sformatf("case files hold %0d words and %0d queues", words, queues));
    for (int index = 1; index <= queues; index++) begin
      queue = int'(config_expect[index][63:48]);
      configure(queue, 6, 16'h0A00 + index);
      enable_queue(queue);
      for (int slot = 0; slot < 64; slot++) begin
        address = sw_base[queue] + 64'(slot * 64);
        host_memory[address >> 6] = descriptor_bytes(queue, 16'(slot), sw_epoch[queue]);
        if (chance(err_pct))
          error_marks[error_key(queue, 16'(slot), sw_epoch[queue])] = 2'(random_range(1, 3));
      end
    end
    flush_stream();
    $display("config: %0d stream words on %0d queues (bad lengths, unknown opcodes, queues past %0d)", words, queues, NUM_QUEUES - 1);
    for (int index = 1; index <= words; index++)
      send_word(config_words[index][63:0], config_words[index][64], config_words[index][66:65]);
    flush_stream();
    for (int index = 1; index <= queues; index++) begin
      entry = config_expect[index];
      queue = int'(entry[63:48]);
      if (q_producer[queue] != entry[47:32] || q_release[queue] != entry[31:16] || q_enabled[queue] != entry[0])
        fail($sformatf("bench and model disagree on queue %0d: producer %0d/%0d release %0d/%0d enabled %0b/%0b", queue,
                       q_producer[queue], entry[47:32], q_release[queue], entry[31:16], q_enabled[queue], entry[0]));
      sw_producer[queue] = q_producer[queue];
    end
    wait_released("config stream", 20000);
    wait_cycles(200);
    for (int index = 1; index <= queues; index++)
      release_queue(int'(config_expect[index][63:48]));
    drain("config stream release", 20000);
    $display("config: stream done, %0d packets dropped", dropped_packets);

    // write-queue with a read in flight, well after the disable
    configure(20, 4, 16'h0520);
    enable_queue(20);
    configure(21, 4, 16'h0521);
    enable_queue(21);
    flush_stream();
    dma_freeze[20] = 1'b1;
    post(20, 4, 1'b0);
    wait_reading(20, 500);
    disable_queue(20);
    flush_stream();
    wait_cycles(80);
    freeze_reads(20);
    dma_freeze[20] = 1'b0;
    reads_frozen = q_reads[20];
    configure(20, 3, 16'h0777);
    enable_queue(20);
    post(20, 6, 1'b0);
    wait_delivered(20, 2000);
    wait_cycles(100);
    thaw_reads();
    drain("write-queue with a read in flight", 3000);
    $display("config: queue 20 rewritten with %0d reads in flight, which left on the old ring and destination", reads_frozen);

    // write-queue while enabled
    post(21, 4, 1'b0);
    send_word(header(OP_WRITE_QUEUE, 21, 1'b0, 16'd0), 1'b0);
    send_word({2'd0, 16'h0778, 4'd2, 42'(ring_base(21, 15) >> 6)}, 1'b1, NOTE_DROP);
    post(21, 4, 1'b0);
    drain("write-queue while enabled", 3000);
    disable_queue(20);
    flush_stream();
    drain("disable", 1000);
    configure(20, 4, 16'h0530);
    enable_queue(20);
    post(20, 5, 1'b0);
    drain("queue rewritten", 3000);
    $display("config: write-queue dropped while enabled, taken while disabled and idle");

    // disable releases held descriptors
    configure(22, 5, 16'h0522);
    enable_queue(22);
    post(22, 1, 1'b0);
    drain("queue 22 warm-up", 3000);
    post(22, 4, 1'b1);
    wait_delivered(22, 2000);
    wait_cycles(100);
    disable_queue(22);
    wait_released("disable of a queue with held descriptors", 400);
    post(22, 3, 1'b0);
    flush_stream();
    wait_cycles(200);
    if (q_out[22] != 16'd5)
      fail($sformatf("disabled queue 22 sent %0d descriptors, expected 5", q_out[22]));
    enable_queue(22);
    drain("queue 22 enabled again", 3000);

    // Disable with staged descriptors
    // Queue 41 has release index 10 and producer index 14, with descriptors 10 to 13 buffered, when it is
    // disabled. All four leave, and their held slots and context references return, so that eight held
    // descriptors of other queues are then buffered at once and four other contexts of its set take every
    // way. A new ring and destination then start from index 0.
    configure(41, 5, 16'h0541);
    enable_queue(41);
    for (int queue_number = 42; queue_number < 44; queue_number++) begin
      configure(queue_number, 4, 16'h0500 + queue_number);
      enable_queue(queue_number);
    end
    for (int queue_number = 44; queue_number < 48; queue_number++) begin
      configure(queue_number, 3, 16'h0561 + 32 * (queue_number - 44));
      enable_queue(queue_number);
    end
    flush_stream();
    post(41, 10, 1'b0);
    wait_released("queue 41, first ten", 2000);
    post(41, 4, 1'b1);
    wait_delivered(41, 2000);
    wait_cycles(50);
    if (q_release[41] != 16'd10 || q_producer[41] != 16'd14 || held_buffered_total() != 4)
      fail($sformatf("bench: queue 41 at release %0d, producer %0d with %0d held buffered", q_release[41], q_producer[41],
                     held_buffered_total()));
    disable_queue(41);
    wait_released("disable of queue 41 with descriptors 10 to 13 buffered", 1000);
    drain("queue 41 disabled", 2000);
    if (q_out[41] != 16'd14)
      fail($sformatf("disabled queue 41 sent %0d descriptors, expected 14", q_out[41]));
    post(42, 4, 1'b1);
    post(43, 4, 1'b1);
    flush_stream();
    for (int wait_count = 0; held_buffered_total() < 8; wait_count++) begin
      @(posedge clk);
      if (wait_count > 2000)
        fail($sformatf("only %0d of 8 held descriptors buffered after queue 41 was disabled, so its held slots did not return",
                       held_buffered_total()));
    end
    release_queue(42);
    release_queue(43);
    drain("eight held descriptors", 2000);
    for (int queue_number = 44; queue_number < 48; queue_number++) begin
      completion_hold[sw_dest[queue_number]] = 1'b1;
      post(queue_number, 1, 1'b0);
    end
    for (int wait_count = 0; !(context_pending[16'h0561] > 0 && context_pending[16'h0581] > 0 && context_pending[16'h05A1] > 0 &&
                                context_pending[16'h05C1] > 0); wait_count++) begin
      @(posedge clk);
      if (wait_count > 3000)
        fail("four contexts of set 1 never held every way at once, so context 0x0541 of the disabled queue 41 kept its way");
    end
    for (int queue_number = 44; queue_number < 48; queue_number++)
      completion_hold[sw_dest[queue_number]] = 1'b0;
    drain("every way of set 1", 2000);
    configure(41, 5, 16'h0641);
    post(41, 14, 1'b0);
    flush_stream();
    wait_cycles(100);
    enable_queue(41);
    wait_released("queue 41 on its new ring", 3000);
    drain("queue 41 on its new ring", 2000);
    if (q_out[41] != 16'd14)
      fail($sformatf("queue 41 sent %0d descriptors from its new ring, expected 14", q_out[41]));
    $display("config: queue 41 disabled with four held descriptors buffered, which left; eight held buffered after it; 14 from its new ring");

    // disable right behind a doorbell of the same queue
    configure(25, 5, 16'h0525);
    enable_queue(25);
    flush_stream();
    for (int trial = 0; trial < 8; trial++) begin
      post(25, random_range(1, 6), trial % 2 == 0);
      repeat (trial / 2) @(posedge host_clk);
      disable_queue(25);
      enable_queue(25);
      wait_released("disable behind a doorbell", 3000);
    end
    drain("queue 25", 3000);

    // hold doorbell far ahead of the release index
    configure(23, 6, 16'h0523);
    enable_queue(23);
    post(23, 20, 1'b1);
    wait_released("hold doorbell 20 ahead", 3000);
    wait_cycles(200);
    if (q_out[23] != 16'd5)
      fail($sformatf("hold doorbell 20 ahead released %0d descriptors, expected 5", q_out[23]));
    release_queue(23);
    drain("queue 23", 3000);

    // ring size code 0 reads as two slots
    configure(26, 0, 16'h0526);
    enable_queue(26);
    flush_stream();
    traffic(26, 1, 10, 1, 2);
    drain("ring of two", 3000);
    $display("config: disable releases, hold clamp at 15, ring size 0 done");

    // completions that name no oldest descriptor are ignored
    dest = 16'h0524;
    configure(24, 4, dest);
    enable_queue(24);
    post(24, 1, 1'b0);
    drain("queue 24 warm-up", 3000);
    completion_hold[dest] = 1'b1;
    post(24, 2, 1'b0);
    while (context_pending[dest] < 2)
      @(posedge clk);
    wait_cycles(20);
    second = -1;
    for (int position = 0; position < completion_list.size(); position++)
      if (int'(completion_list[position][15:0]) == dest)
        second = int'(completion_list[position][23:16]);
    unused = 0;
    while (pending_busy[unused])
      unused++;
    bogus_list.push_back({1'b1, 48'(cycle), 8'(second), 16'(dest)});
    bogus_list.push_back({1'b1, 48'(cycle), 8'(unused), 16'(dest)});
    while (bogus_list.size() > 0)
      @(posedge clk);
    wait_cycles(50);
    cpl_min = 0;
    cpl_max = 4;
    for (int queue_number = 27; queue_number < 31; queue_number++) begin
      configure(queue_number, 5, 16'h0540 + queue_number);
      enable_queue(queue_number);
    end
    flush_stream();
    traffic(27, 4, 150, 1, 4);
    wait_released("traffic beside a destination whose completions wait", 20000);
    completion_hold[dest] = 1'b0;
    drain("bogus completions", 5000);
    $display("config: completions naming index %0d (not oldest) and %0d (unused) ignored", second, unused);

    // Context base change with dirty contexts
    // The contexts of the last traffic are resident and dirty under base A when it stops. Base B is set while
    // they are cached, and traffic to the same contexts follows. Every dirty context must be written back to
    // table A with its final sequence number before any read of table B, every fill must read table B, and
    // nothing may be written to table B that was not read from it first. Table B starts from other sequence
    // numbers, so a context kept from table A shows in its descriptors.
    traffic(27, 4, 6, 1, 2);
    post(20, 2, 1'b0);
    post(21, 2, 1'b0);
    drain("traffic before the base change", 5000);
    if (dirty_total == 0)
      fail("bench: no dirty context before the base change");
    $display("config: %0d dirty contexts under base A", dirty_total);
    dirty_before = dirty_total;
    writebacks_before = writebacks_total;
    foreach (contexts_used[position])
      context_prepare(CONTEXT_BASE_B, contexts_used[position]);
    set_context_base(CONTEXT_BASE_B);
    for (int queue_number = 32; queue_number < 40; queue_number++) begin
      configure(queue_number, 4, 16'h0600 + 32 * (queue_number - 32));
      enable_queue(queue_number);
    end
    traffic(27, 4, 4, 1, 2);
    post(20, 2, 1'b0);
    post(21, 2, 1'b0);
    post(22, 2, 1'b0);
    post(24, 2, 1'b0);
    traffic(32, 8, 4, 1, 2);
    drain("context base B", 5000);
    if (base_pending)
      fail("base B never applied");
    $display("config: base B applied after %0d writebacks of %0d dirty contexts", writebacks_total - writebacks_before, dirty_before);

    // Base A again, sent while traffic runs. The engine drains, holding the doorbells behind the packet.
    foreach (contexts_used[position])
      context_prepare(CONTEXT_BASE_A, contexts_used[position]);
    for (int queue_number = 27; queue_number < 31; queue_number++)
      post(queue_number, 8, 1'b0);
    for (int queue_number = 32; queue_number < 40; queue_number++)
      post(queue_number, 4, 1'b0);
    for (int wait_count = 0; live_reads == 0 || pending_total == 0; wait_count++) begin
      @(posedge clk);
      if (wait_count > 2000)
        fail("bench: no traffic running when base A is set again");
    end
    set_context_base(CONTEXT_BASE_A);
    for (int queue_number = 27; queue_number < 31; queue_number++)
      post(queue_number, 4, 1'b0);
    for (int queue_number = 32; queue_number < 40; queue_number++)
      post(queue_number, 2, 1'b0);
    drain("context base A while traffic ran", 5000);
    if (base_pending)
      fail("base A never applied");
    $display("config: context base moved twice with contexts cached, %0d writebacks in all", writebacks_total);

    // Producer indices far ahead of the fetch index
    // Every queue is rewritten with a ring of 32,768, given one doorbell at 2 to the power b, with b from 8 to 14
    // rotated by queue and round, and enabled. Each queue must be read, since a producer bit that the engine lost
    // would leave it idle, and it is disabled once read, 32 queues behind. The next write-queue packet drops
    // the descriptors that were not fetched.
    for (int queue = 0; queue < NUM_QUEUES; queue++)
      disable_queue(queue);
    flush_stream();
    wait_cycles(WRITE_AFTER_DISABLE + 8);
    for (int round = 0; round < 7; round++) begin
      for (int queue = 0; queue < NUM_QUEUES + 32; queue++) begin
        if (queue < NUM_QUEUES) begin
          sw_disable_sent[queue] = 1'b0;
          configure(queue, 15, 16'h0C00 + queue % 64);
          for (int slot = 0; slot < RING_PRELOAD; slot++)
            host_memory[(sw_base[queue] >> 6) + slot] = descriptor_bytes(queue, 16'(slot), sw_epoch[queue]);
          sw_producer[queue] = 16'd1 << (8 + (queue + round) % 7);
          send_word(header(OP_DOORBELL, queue, 1'b0, sw_producer[queue]), 1'b1);
          enable_queue(queue);
        end
        if (queue >= 32) begin
          for (int wait_count = 0; q_fetch[queue - 32] == 16'd0; wait_count++) begin
            @(posedge clk);
            if (wait_count > longest_wait)
              longest_wait = wait_count;
            if (wait_count > 1000)
              fail($sformatf("queue %0d with producer index %0d on a ring of 32768 not read 1000 cycles after 32 later queues were set up",
                             queue - 32, sw_producer[queue - 32]));
          end
          if (int'(q_fetch[queue - 32]) > most)
            most = int'(q_fetch[queue - 32]);
          disable_queue(queue - 32);
        end
      end
    end
    flush_stream();
    for (int wait_count = 0; !fetched_all_out(); wait_count++) begin
      @(posedge clk);
      if (wait_count > 20000)
        fail($sformatf("fetched descriptors not out after the disable;%s", lagging_queues()));
    end
    $display("config: every queue read in 7 rounds with its producer index 256 to 16384 ahead, at most %0d fetched at its disable, waits up to %0d cycles",
             most, longest_wait);
    if (most > RING_PRELOAD / 2)
      fail($sformatf("bench: a queue fetched %0d descriptors before its disable, too close to the %0d written", most, RING_PRELOAD));
    host_memory.delete();

    // leave every queue empty on a small ring
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      sw_disable_sent[queue] = 1'b0;
      configure(queue, 4, 16'h0C00 + queue % 64);
    end
    flush_stream();
    drain("queues rewritten", 3000);
  endtask

  // stop rules: a disable or a context-base packet stops the reads of what it covers

  // queues and contexts of the stop runs, in the upper half of the queues at 512
  function automatic int stop_queue_number();
    return NUM_QUEUES - 3;
  endfunction

  function automatic int filler_queue();
    return NUM_QUEUES - 5;
  endfunction

  function automatic int other_queue(int number);
    return NUM_QUEUES - 80 + number;
  endfunction

  task automatic stop_setup();
    stop_checks = 1'b1;
    rt_min = 20;
    rt_max = 40;
    cpl_min = 10;
    cpl_max = 40;
    ctx_latency = 12;
    set_context_base(CONTEXT_BASE_A);
  endtask

  // wait until a read of the queue is on the request port
  task automatic wait_presented(int queue, int limit);
    longint deadline;
    deadline = cycle + longint'(limit);
    while (!(present_active && int'(present_address[29:21]) == queue)) begin
      @(posedge clk);
      if (cycle > deadline)
        fail($sformatf("queue %0d: no DMA read presented within %0d cycles (fetch %0d, producer %0d)", queue, limit, q_fetch[queue],
                       q_producer[queue]));
    end
  endtask

  // disable a queue and wait until its packet is taken
  task automatic stop_queue(int queue);
    longint deadline;
    disable_queue(queue);
    deadline = cycle + 200;
    while (q_enabled[queue]) begin
      @(posedge host_clk);
      if (cycle > deadline)
        fail($sformatf("bench: disable of queue %0d not taken within 200 cycles", queue));
    end
  endtask

  // Send a new ring so that it is taken about the given number of core cycles after the disable. Its two words
  // take two or three host edges.
  task automatic write_after(int queue, int after, int size_code, int dest);
    while (cycle < q_disabled_at[queue] + longint'(after) - 4)
      @(posedge clk);
    configure_words(queue, size_code, dest, NOTE_LATE);
    sw_disable_sent[queue] = 1'b0;
    while (q_written_at[queue] < q_disabled_at[queue])
      @(posedge host_clk);
  endtask

  // wait until every descriptor posted on the new ring of a queue has arrived
  task automatic wait_new_ring(int queue, int limit);
    longint deadline;
    deadline = cycle + longint'(limit);
    while (q_arrived[queue] != sw_producer[queue]) begin
      @(posedge clk);
      if (cycle > deadline)
        fail($sformatf("queue %0d: write-queue %0d cycles after its disable lost, %0d of the %0d descriptors posted on its new ring fetched within %0d cycles",
                       queue, q_written_at[queue] - q_disabled_at[queue], q_fetch[queue], sw_producer[queue], limit));
    end
  endtask

  // Busy queue, no stall
  // A queue reading at full rate is disabled after 8 to 36 of its 60 descriptors and written 20 to 50 cycles
  // later. No read of it may be presented more than 16 cycles after the disable, none of its old ring after the
  // write-queue packet, and its new ring is read from index 0.
  task automatic run_stop_clear();
    int queue;
    int gap;
    logic [15:0] start;
    stop_setup();
    queue = stop_queue_number();
    configure(queue, 7, 16'h0700);
    enable_queue(queue);
    post(queue, 1, 1'b0);
    drain("stop_clear warm-up", 3000);
    for (int trial = 0; trial < 8; trial++) begin
      gap = 20 + (30 * trial) / 7;
      start = q_fetch[queue];
      post(queue, 60, 1'b0);
      for (int wait_count = 0; 16'(q_fetch[queue] - start) < 16'(8 + 4 * trial); wait_count++) begin
        @(posedge clk);
        if (wait_count > 2000)
          fail($sformatf("queue %0d: only %0d of 60 descriptors read within 2000 cycles", queue, 16'(q_fetch[queue] - start)));
      end
      stop_queue(queue);
      write_after(queue, gap, 7, 16'h0700 + (trial + 1) % 2);
      wait_cycles(30);
      $display("stop_clear: trial %0d, queue %0d written %0d cycles after its disable, %0d of 60 read, the last presented %0d cycles after the disable",
               trial, queue, q_written_at[queue] - q_disabled_at[queue], 16'(old_fetch[queue] - start), q_presented_at[queue] - q_disabled_at[queue]);
      enable_queue(queue);
      post(queue, 8, 1'b0);
      wait_new_ring(queue, 2000);
      drain("stop_clear trial", 5000);
    end
    $display("stop_clear: busy queue written 20 to 50 cycles after its disable 8 times, no read presented outside the window or of its old ring after the packet");
  endtask

  // Several busy queues, no stall
  // Six queues in six groups read long posts at the normal pace of the ports, so the reads of each take turns
  // with those of five others. One of them is disabled at a point between its reads that moves from trial to
  // trial, and written 17 to 50 cycles later. No read of it may be presented more than 16 cycles after the
  // disable, none of its old ring after the write-queue packet, its new ring is read from index 0, and
  // everything released drains.
  localparam int BUSY_OTHERS = 5;
  localparam int BUSY_TRIALS = 8;

  function automatic int busy_queue(int number);
    return stop_queue_number() - 16 * (number + 1);
  endfunction

  task automatic run_stop_busy();
    int queue;
    int gap;
    int settle;
    int last;
    string side;
    logic [15:0] start;
    stop_setup();
    queue = stop_queue_number();
    for (int number = 0; number < BUSY_OTHERS; number++) begin
      configure(busy_queue(number), 7, 16'h0740 + number);
      enable_queue(busy_queue(number));
      post(busy_queue(number), 1, 1'b0);
    end
    configure(queue, 7, 16'h0700);
    enable_queue(queue);
    post(queue, 1, 1'b0);
    drain("stop_busy warm-up", 3000);
    for (int trial = 0; trial < BUSY_TRIALS; trial++) begin
      gap = STOP_WINDOW + 1 + (33 * trial) / (BUSY_TRIALS - 1);
      settle = (13 * trial) % 41;
      start = q_fetch[queue];

      // load every queue, then stop one mid-stream
      for (int number = 0; number < BUSY_OTHERS; number++)
        post(busy_queue(number), 100, 1'b0);
      post(queue, 100, 1'b0);
      for (int wait_count = 0; 16'(q_fetch[queue] - start) < 16'(8 + 4 * trial); wait_count++) begin
        @(posedge clk);
        if (wait_count > 3000)
          fail($sformatf("queue %0d: only %0d of 100 descriptors read within 3000 cycles", queue, 16'(q_fetch[queue] - start)));
      end
      wait_cycles(settle);
      stop_queue(queue);

      // write it again, well outside the window
      write_after(queue, gap, 7, 16'h0700 + (trial + 1) % 2);
      if (q_written_at[queue] - q_disabled_at[queue] <= STOP_WINDOW)
        fail($sformatf("bench: write-queue to queue %0d only %0d cycles after its disable", queue, q_written_at[queue] - q_disabled_at[queue]));
      wait_cycles(30);
      last = int'(q_presented_at[queue] - q_disabled_at[queue]);
      side = last < 0 ? "before" : "after";
      $display("stop_busy: trial %0d, queue %0d disabled %0d cycles after reading %0d descriptors and written %0d cycles later, %0d of 100 read, the last read presented %0d cycles %s the disable",
               trial, queue, settle, 8 + 4 * trial, q_written_at[queue] - q_disabled_at[queue], 16'(old_fetch[queue] - start),
               last < 0 ? -last : last, side);

      // read the new ring from index 0, then drain everything
      enable_queue(queue);
      post(queue, 8, 1'b0);
      wait_new_ring(queue, 3000);
      drain("stop_busy trial", 6000);
    end
    $display("stop_busy: %0d busy queues, one written 17 to 50 cycles after its disable %0d times, no read presented outside the window or of its old ring after the packet",
             BUSY_OTHERS + 1, BUSY_TRIALS);
  endtask

  // Case 1: disable with the request port stalled
  // The first read of 20 released descriptors waits at the port while the engine looks up the next ones. Only
  // that read may leave after the disable. The other 16 descriptors wait in the ring with the fetch index at the
  // first of them, so the enable reads exactly those.
  task automatic run_stop_port();
    int queue;
    int settle;
    int stall;
    int presented;
    logic [15:0] first;
    stop_setup();
    queue = stop_queue_number();
    configure(queue, 7, 16'h0700);
    enable_queue(queue);
    post(queue, 1, 1'b0);
    drain("stop_port warm-up", 3000);
    for (int trial = 0; trial < 4; trial++) begin
      settle = trial == 0 ? 10 : trial == 1 ? 100 : random_range(10, 100);
      stall = trial == 0 ? 20 : trial == 1 ? 100 : random_range(20, 100);
      first = q_fetch[queue];
      dma_ready_pct = 0;
      post(queue, 20, 1'b0);
      wait_presented(queue, 500);
      presented = int'(present_count) + 1;
      wait_cycles(settle);
      stop_queue(queue);
      wait_cycles(stall);
      dma_ready_pct = 100;

      // the presented read leaves alone
      for (int wait_count = 0; q_out[queue] != first + 16'(presented); wait_count++) begin
        @(posedge clk);
        if (wait_count > 1000)
          fail($sformatf("queue %0d: the read presented at its disable did not leave within 1000 cycles", queue));
      end
      wait_cycles(100);
      $display("stop_port: trial %0d, disable %0d cycles after the first read was presented, port held %0d cycles more; read of %0d left, fetch index %0d",
               trial, settle, stall, presented, q_fetch[queue]);

      // the rest wait in the ring
      enable_queue(queue);
      for (int wait_count = 0; q_out[queue] != sw_producer[queue]; wait_count++) begin
        @(posedge clk);
        if (wait_count > 2000)
          fail($sformatf("queue %0d: descriptors %0d to %0d, left in the ring at its disable, not all read within 2000 cycles of the enable (fetch %0d)",
                         queue, first + 16'(presented), sw_producer[queue] - 16'd1, q_fetch[queue]));
      end
      drain("stop_port trial", 3000);
    end
    $display("stop_port: 4 disables with the request port stalled, only the presented read left each time");
  endtask

  // Case 2: write-queue while the request port is still stalled
  // As in case 1, and 60 cycles after the disable a new ring and destination are written. Only the presented read
  // of the old ring may leave, and the new ring is read from index 0 after the enable.
  task automatic run_stop_write();
    int queue;
    int settle;
    int stall;
    stop_setup();
    queue = stop_queue_number();
    configure(queue, 7, 16'h0700);
    enable_queue(queue);
    post(queue, 1, 1'b0);
    drain("stop_write warm-up", 3000);
    for (int trial = 0; trial < 2; trial++) begin
      settle = trial == 0 ? 40 : random_range(10, 100);
      stall = trial == 0 ? 100 : random_range(70, 100);
      dma_ready_pct = 0;
      post(queue, 20, 1'b0);
      wait_presented(queue, 500);
      wait_cycles(settle);
      stop_queue(queue);
      write_after(queue, 60, 7, 16'h0701 - trial);
      while (cycle < q_disabled_at[queue] + longint'(stall))
        @(posedge clk);
      dma_ready_pct = 100;
      wait_cycles(150);
      $display("stop_write: trial %0d, write-queue %0d cycles after the disable, port held until %0d cycles after it; old ring read to index %0d",
               trial, q_written_at[queue] - q_disabled_at[queue], stall, old_fetch[queue]);
      enable_queue(queue);
      post(queue, 3, 1'b0);
      wait_new_ring(queue, 2000);
      drain("stop_write trial", 3000);
    end
    $display("stop_write: 2 write-queue packets behind a stalled request port, the old ring read no further");
  endtask

  // Case 3: write-queue while a read waits for a slot
  // Another queue's descriptors fill the 64 slots behind a stalled transport engine, so reads of the disabled
  // queue wait for slots. Its write-queue packet 60 cycles after the disable must take effect. The other queue
  // posts 64 at a time from index 0, so its reads are whole and never split at the ring end.
  task automatic run_stop_slots();
    int queue;
    int filler;
    int gap;
    logic [15:0] first;
    stop_setup();
    queue = stop_queue_number();
    filler = filler_queue();
    configure(filler, 7, 16'h0710);
    enable_queue(filler);
    configure(queue, 7, 16'h0700);
    enable_queue(queue);
    post(filler, 64, 1'b0);
    post(queue, 1, 1'b0);
    drain("stop_slots warm-up", 3000);
    for (int trial = 0; trial < 2; trial++) begin
      gap = trial == 0 ? 60 : random_range(20, 100);
      tx_ready_pct = 0;
      post(filler, 64, 1'b0);
      wait_delivered(filler, 3000);
      first = q_fetch[queue];
      post(queue, 20, 1'b0);
      wait_cycles(60);
      $display("stop_slots: trial %0d, %0d descriptors buffered, queue %0d read %0d of its 20", trial, buffered_now, queue,
               16'(q_fetch[queue] - first));
      stop_queue(queue);
      write_after(queue, gap, 7, 16'h0701 - trial);
      wait_cycles(20);
      tx_ready_pct = 100;
      enable_queue(queue);
      post(queue, 3, 1'b0);
      wait_new_ring(queue, 5000);
      $display("stop_slots: trial %0d, write-queue %0d cycles after the disable taken, new ring read from index 0", trial,
               q_written_at[queue] - q_disabled_at[queue]);
      drain("stop_slots trial", 5000);
    end
  endtask

  // Case 4: write-queue while every tag is in use
  // Sixty-five other queues post one descriptor each with a DMA latency of 1,500 cycles, so 64 reads hold every
  // tag and the 65th waits. The queue's reads wait behind them, and its write-queue packet 60 cycles after the
  // disable must take effect.
  task automatic run_stop_tags();
    int queue;
    logic [15:0] first;
    stop_setup();
    queue = stop_queue_number();
    for (int number = 0; number < 65; number++) begin
      configure(other_queue(number), 3, 16'h0720 + number % 8);
      enable_queue(other_queue(number));
      post(other_queue(number), 1, 1'b0);
    end
    configure(queue, 7, 16'h0700);
    enable_queue(queue);
    post(queue, 1, 1'b0);
    drain("stop_tags warm-up", 5000);
    rt_min = 1500;
    rt_max = 1500;
    for (int number = 0; number < 65; number++)
      post(other_queue(number), 1, 1'b0);
    for (int wait_count = 0; live_reads < 64; wait_count++) begin
      @(posedge clk);
      if (wait_count > 3000)
        fail($sformatf("bench: only %0d reads in flight, short of the 64 tags", live_reads));
    end
    rt_min = 20;
    rt_max = 40;
    first = q_fetch[queue];
    post(queue, 20, 1'b0);
    wait_cycles(60);
    $display("stop_tags: 64 reads hold every tag, queue %0d read %0d of its 20", queue, 16'(q_fetch[queue] - first));
    stop_queue(queue);
    write_after(queue, 60, 7, 16'h0701);
    wait_cycles(20);
    enable_queue(queue);
    post(queue, 3, 1'b0);
    wait_new_ring(queue, 5000);
    $display("stop_tags: write-queue %0d cycles after the disable taken, new ring read from index 0", q_written_at[queue] - q_disabled_at[queue]);
    drain("stop_tags", 5000);
  endtask

  // Case 5: context-base packet with the request port stalled
  // Forty descriptors are posted and the first read waits at the port when the packet comes. Only that read may
  // leave before the engine has drained and written its contexts back, and the rest are read after the new base
  // applies, so their descriptors leave with the context filled again from the new table.
  task automatic run_stop_base();
    int queue;
    int settle;
    int stall;
    logic [63:0] base;
    stop_setup();
    queue = stop_queue_number();
    configure(queue, 7, 16'h0700);
    enable_queue(queue);
    post(queue, 1, 1'b0);
    drain("stop_base warm-up", 3000);
    for (int trial = 0; trial < 3; trial++) begin
      settle = trial == 0 ? 10 : trial == 1 ? 60 : random_range(10, 60);
      stall = trial == 0 ? 32 : trial == 1 ? 100 : random_range(32, 100);
      base = trial % 2 == 0 ? CONTEXT_BASE_B : CONTEXT_BASE_A;
      foreach (contexts_used[position])
        context_prepare(base, contexts_used[position]);
      dma_ready_pct = 0;
      post(queue, 40, 1'b0);
      wait_presented(queue, 500);
      wait_cycles(settle);
      set_context_base(base);
      while (!base_pending)
        @(posedge host_clk);
      while (cycle < base_accepted_at + longint'(stall))
        @(posedge clk);
      dma_ready_pct = 100;
      drain("stop_base trial", 5000);
      if (base_pending)
        fail($sformatf("context base %h not applied after the engine drained", base));
      $display("stop_base: trial %0d, context base %h sent %0d cycles after the first read was presented, port held %0d cycles more; 40 descriptors out",
               trial, base, settle, stall);
    end
  endtask

  // Stop window probe
  // For the stalls of cases 1 to 4, a write-queue packet follows the disable by 0 to 40 host cycles, and the
  // stall lasts 20 cycles beyond it. A gap counts as taken when the new ring is then read from index 0 and nothing
  // of the old ring is presented after the packet. The doorbell on the new ring repeats the old producer index,
  // so the engine has legal work whether it took the packet or not. Frozen responses stand in for the long DMA
  // latency of case 4, which keeps each gap short.
  localparam int PROBE_POINTS = 17;
  localparam int STALL_PORT = 0;
  localparam int STALL_SLOTS = 1;
  localparam int STALL_TAGS = 2;
  int probe_delay [PROBE_POINTS] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 14, 18, 24, 32, 40};

  function automatic string stall_name(int stall);
    case (stall)
      STALL_PORT: return "request port stalled";
      STALL_SLOTS: return "slots full";
      default: return "tags in use";
    endcase
  endfunction

  task automatic probe_point(int stall, int delay, int point, output int gap, output bit good);
    int queue;
    int filler;
    int leaks;
    queue = stop_queue_number();
    filler = filler_queue();

    // fresh ring, then the stall
    if (q_enabled[queue])
      disable_queue(queue);
    configure(queue, 7, 16'h0700 + point % 2);
    enable_queue(queue);
    flush_stream();
    case (stall)
      STALL_PORT: dma_ready_pct = 0;
      STALL_SLOTS: begin
        tx_ready_pct = 0;
        post(filler, 64, 1'b0);
        wait_delivered(filler, 3000);
      end
      default: begin
        for (int number = 0; number < 65; number++) begin
          dma_freeze[other_queue(number)] = 1'b1;
          post(other_queue(number), 1, 1'b0);
        end
        for (int wait_count = 0; live_reads < 64; wait_count++) begin
          @(posedge clk);
          if (wait_count > 3000)
            fail($sformatf("bench: only %0d reads in flight, short of the 64 tags", live_reads));
        end
      end
    endcase
    post(queue, 20, 1'b0);
    if (stall == STALL_PORT)
      wait_presented(queue, 500);
    wait_cycles(40);

    // disable, then the new ring after the gap
    stop_queue(queue);
    repeat (delay) @(posedge host_clk);
    configure_words(queue, 7, 16'h0701 - point % 2, NOTE_LATE);
    sw_disable_sent[queue] = 1'b0;
    while (q_written_at[queue] < q_disabled_at[queue])
      @(posedge host_clk);
    gap = int'(q_written_at[queue] - q_disabled_at[queue]);
    wait_cycles(20);
    dma_ready_pct = 100;
    tx_ready_pct = 100;
    for (int number = 0; number < 65; number++)
      dma_freeze[other_queue(number)] = 1'b0;
    wait_cycles(40);
    enable_queue(queue);
    post(queue, 20, 1'b0);
    for (int wait_count = 0; !probe_taken && wait_count < 800; wait_count++)
      @(posedge clk);

    // A lost packet leaves the old ring in use, whose reads the mirror has counted, so the new one is forgotten.
    leaks = probe_leaks;
    good = probe_taken && leaks == 0;
    if (!probe_taken) begin
      released_total -= longint'(16'(q_release[queue] - q_fetch[queue]));
      q_release[queue] = q_fetch[queue];
      q_producer[queue] = q_fetch[queue];
    end
    drain("stop window probe", 5000);
    if (good)
      $display("stop_window: %s, write-queue %0d cycles after the disable: taken", stall_name(stall), gap);
    else if (probe_taken)
      $display("stop_window: %s, write-queue %0d cycles after the disable: taken, %0d reads presented after the stop", stall_name(stall),
               gap, leaks);
    else
      $display("stop_window: %s, write-queue %0d cycles after the disable: lost, %0d reads presented after the stop", stall_name(stall),
               gap, leaks);
  endtask

  task automatic run_stop_window();
    int gaps [PROBE_POINTS];
    bit goods [PROBE_POINTS];
    int latest_loss;
    int taken_from;
    int worst_loss = -1;
    int worst_stall = 0;
    int window = 0;
    int longest = 0;
    bit never = 1'b0;
    stop_setup();
    stop_probe = 1'b1;
    probe_queue = stop_queue_number();
    configure(filler_queue(), 7, 16'h0710);
    enable_queue(filler_queue());
    post(filler_queue(), 64, 1'b0);
    for (int number = 0; number < 65; number++) begin
      configure(other_queue(number), 3, 16'h0720 + number % 8);
      enable_queue(other_queue(number));
      post(other_queue(number), 1, 1'b0);
    end
    drain("stop_window warm-up", 5000);
    for (int stall = STALL_PORT; stall <= STALL_TAGS; stall++) begin
      for (int point = 0; point < PROBE_POINTS; point++)
        probe_point(stall, probe_delay[point], point, gaps[point], goods[point]);

      // smallest gap above the latest loss
      latest_loss = -1;
      for (int point = 0; point < PROBE_POINTS; point++)
        if (!goods[point] && gaps[point] > latest_loss)
          latest_loss = gaps[point];
      taken_from = -1;
      for (int point = 0; point < PROBE_POINTS; point++) begin
        if (gaps[point] > longest)
          longest = gaps[point];
        if (goods[point] && gaps[point] > latest_loss && (taken_from < 0 || gaps[point] < taken_from))
          taken_from = gaps[point];
      end
      if (taken_from < 0) begin
        never = 1'b1;
        $display("stop_window: %s, write-queue lost or overtaken at every gap up to %0d cycles after the disable", stall_name(stall),
                 latest_loss);
      end else begin
        $display("stop_window: %s, write-queue taken from %0d cycles after the disable, gaps %0d to %0d tried", stall_name(stall),
                 taken_from, gaps[0], gaps[PROBE_POINTS - 1]);
        if (taken_from > window)
          window = taken_from;
      end
      if (latest_loss > worst_loss) begin
        worst_loss = latest_loss;
        worst_stall = stall;
      end
    end
    if (never)
      $display("stop window: write-queue not taken up to %0d cycles after the disable", longest);
    else
      $display("stop window: write-queue taken from %0d cycles after the disable", window);
    if (worst_loss > STOP_WINDOW)
      fail($sformatf("write-queue lost or overtaken %0d cycles after the disable (%s), outside the %0d-cycle window", worst_loss,
                     stall_name(worst_stall), STOP_WINDOW));
  endtask

  // Case 6: write-queue right behind the disable of a busy queue
  // The disable and the new ring wait behind a set-context-base packet, so the core takes them two cycles apart
  // once the new base applies. By then the queue's last read may be granted and waiting behind a read of a busy
  // queue at the stalled request port. The queue shares its destination with the busy queues, so its lookup hits
  // the fill already in flight. Taken, the packet leaves the new ring read from index 0. Dropped, the old ring
  // stays in use from its first unread descriptor. The reads before each trial and the gap behind the new base
  // vary, which moves the lookups against the packets.
  localparam int REWIND_TRIALS = 36;
  localparam int REWIND_BUSY = 2;

  task automatic run_stop_rewind();
    int queue;
    int spare;
    int earlier;
    int gap;
    int leaks;
    int taken = 0;
    logic [15:0] producer;
    logic [63:0] base;
    stop_setup();
    stop_probe = 1'b1;
    queue = stop_queue_number();
    probe_queue = queue;
    rewind_queue = queue;
    spare = NUM_QUEUES - 2;
    for (int number = 0; number < REWIND_BUSY; number++) begin
      configure(busy_queue(number), 7, 16'h0740);
      enable_queue(busy_queue(number));
    end
    for (int trial = 0; trial < REWIND_TRIALS; trial++) begin
      earlier = 1 + trial % 4;
      gap = 4 + (trial / 4) % 3;

      // fresh ring, read one descriptor at a time
      if (q_enabled[queue])
        disable_queue(queue);
      configure(queue, 7, 16'h0740);
      enable_queue(queue);
      repeat (earlier) begin
        post(queue, 1, 1'b0);
        drain("stop_rewind ring", 3000);
      end

      // load the busy queues, post one more read and change the base with the packets behind it
      for (int number = 0; number < REWIND_BUSY; number++)
        post(busy_queue(number), 24 + trial / 12, 1'b0);
      wait_cycles(30);
      base = trial % 2 == 0 ? CONTEXT_BASE_B : CONTEXT_BASE_A;
      foreach (contexts_used[position])
        context_prepare(base, contexts_used[position]);
      post(queue, 4, 1'b0);
      repeat (2)
        send_word(header(OP_DOORBELL, spare, 1'b0, 16'd0), 1'b1);
      set_context_base(base);
      repeat (gap)
        send_word(header(OP_DOORBELL, spare, 1'b0, 16'd0), 1'b1);
      disable_queue(queue);
      configure_words(queue, 7, 16'h0701 - trial % 2, NOTE_LATE);
      sw_disable_sent[queue] = 1'b0;

      // Stall the request port only once the engine has drained, since the drain waits for every read.
      while (!base_pending)
        @(posedge host_clk);
      while (!base_drained_ever)
        @(posedge clk);
      dma_ready_pct = 0;
      flush_stream();
      wait_cycles(40);
      dma_ready_pct = 100;
      wait_cycles(300);

      // Repeat the old producer index on the new ring, so that the engine has legal work on either ring. The
      // old ring may have been read to its end before the disable, so the new one is given 200 cycles to show.
      producer = old_producer[queue];
      leaks = probe_leaks;
      enable_queue(queue);
      post(queue, int'(producer), 1'b0);
      for (int wait_count = 0; !probe_taken && (old_fetch[queue] != producer || wait_count < 200); wait_count++) begin
        @(posedge clk);
        if (wait_count > 1000)
          fail($sformatf("queue %0d: neither ring read within 1000 cycles of the enable (old ring at index %0d of %0d)", queue,
                         old_fetch[queue], producer));
      end

      // judge the outcome
      if (probe_taken) begin
        wait_new_ring(queue, 3000);
        if (probe_leaks != leaks)
          fail($sformatf("queue %0d read its old ring after the enable, though the write-queue packet was taken", queue));
        taken++;
        $display("stop_rewind: trial %0d, %0d reads before, %0d doorbells behind the base: taken, new ring read from index 0",
                 trial, earlier, gap);
      end else begin
        released_total -= longint'(16'(q_release[queue] - q_fetch[queue]));
        q_release[queue] = q_fetch[queue];
        q_producer[queue] = q_fetch[queue];
        $display("stop_rewind: trial %0d, %0d reads before, %0d doorbells behind the base: dropped, old ring read on to index %0d",
                 trial, earlier, gap, producer);
      end
      drain("stop_rewind trial", 5000);
    end
    if (taken == 0)
      fail($sformatf("bench: no write-queue packet taken in %0d trials", REWIND_TRIALS));
    $display("stop_rewind: write-queue right behind the disable %0d times, %0d taken with the new ring read from index 0, the rest dropped with the old ring in use",
             REWIND_TRIALS, taken);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "one_queue": run_one_queue();
      "held_rate": run_held_rate();
      "latency": run_latency();
      "core_reset": run_core_reset();
      "host_reset": run_host_reset();
      "release_hold": run_release_hold();
      "held_starve": run_held_starve();
      "reorder": run_reorder();
      "cpl_b2b": run_cpl_b2b();
      "thrash": run_thrash();
      "config": run_config();
      "stop_clear": run_stop_clear();
      "stop_busy": run_stop_busy();
      "stop_port": run_stop_port();
      "stop_write": run_stop_write();
      "stop_slots": run_stop_slots();
      "stop_tags": run_stop_tags();
      "stop_base": run_stop_base();
      "stop_window": run_stop_window();
      "stop_rewind": run_stop_rewind();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    for (int queue = 0; queue < QUEUE_SPACE; queue++) begin
      sw_epoch[queue] = 0;
      sw_producer[queue] = 16'd0;
      sw_size[queue] = 2;
      sw_base[queue] = 64'd0;
      sw_dest[queue] = 0;
      dma_freeze[queue] = 1'b0;
      sw_disable_sent[queue] = 1'b0;
      q_base[queue] = 64'd0;
      q_size[queue] = 2;
      q_dest[queue] = 0;
      q_epoch[queue] = 0;
    end
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      completion_hold[ctx] = 1'b0;
      context_listed[ctx] = 1'b0;
      context_table[ctx] = 64'd0;
      expected_sequence[ctx] = 24'd0;
    end
    for (int tag = 0; tag < 64; tag++) begin
      read_queue[tag] = 0;
      read_index[tag] = 16'd0;
      read_count[tag] = 1;
      read_issued[tag] = 0;
      read_first_due[tag] = 0;
      read_address[tag] = 64'd0;
      read_epoch[tag] = 0;
    end
    core_models_reset();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("symi_de_tb: test %s, clk %0.3f ns, host_clk 2.000 ns, %0d queues", test_name, clk_period, NUM_QUEUES);
    reset_both();
    run_test();
    if (!failed) begin
      $display("descriptors out %0d of %0d released; %0d fetched; %0d fills, %0d writebacks; %0d packets dropped; longest DMA round trip %0d, completion wait %0d cycles",
               out_total, released_total, fetched_total, fills_total, writebacks_total, dropped_packets, max_round_trip, max_completion_delay);
      $display("at most %0d reads in flight, %0d descriptors buffered, %0d of them held, %0d held contexts in one set", live_peak,
               buffered_peak, held_peak, held_set_peak);
      if (out_total != released_total)
        fail($sformatf("%0d descriptors out, %0d expected", out_total, released_total));
      if (!failed)
        $display("BENCH PASS");
    end
    $finish;
  end

endmodule

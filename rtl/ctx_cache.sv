// Context cache

module ctx_cache (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // context table base, address bits 63:4
    input  logic         base_write,
    input  logic [59:0]  base_value,
    output logic         base_busy,

    // lookup request from the prefetcher
    input  logic         lookup_valid,
    output logic         lookup_ready,
    input  logic [15:0]  lookup_context,
    input  logic [2:0]   lookup_count,
    input  logic         lookup_held,
    input  logic         lookup_return,

    // lookup result, one per accepted request, in request order
    output logic         lookup_done,
    output logic         lookup_granted,
    output logic [6:0]   lookup_entry,
    output logic         lookup_filled,

    // fill completion and way release broadcasts
    output logic         fill_done,
    output logic [6:0]   fill_entry,
    output logic         ways_freed,

    // dispatch of one descriptor: context read, sequence advance, reference release
    input  logic         dispatch_offered,
    input  logic         dispatch_valid,
    output logic         dispatch_ready,
    input  logic [6:0]   dispatch_entry,
    output logic [103:0] dispatch_fields,
    output logic [15:0]  dispatch_context,
    output logic [23:0]  dispatch_sequence,

    // pending-list state per entry
    input  logic [127:0] list_empty,

    // context port
    output logic         ctx_req_valid,
    input  logic         ctx_req_ready,
    output logic         ctx_req_write,
    output logic [63:0]  ctx_req_addr,
    output logic [127:0] ctx_req_data,
    input  logic         ctx_rsp_valid,
    output logic         ctx_rsp_ready,
    input  logic [127:0] ctx_rsp_data
);

    // Fill tracker states
    localparam logic [2:0] TRACK_IDLE = 3'd0;
    localparam logic [2:0] TRACK_READ = 3'd1;
    localparam logic [2:0] TRACK_LOAD = 3'd2;
    localparam logic [2:0] TRACK_WRITEBACK = 3'd3;
    localparam logic [2:0] TRACK_FILL = 3'd4;
    localparam logic [2:0] TRACK_STORE = 3'd5;
    localparam logic [2:0] TRACK_FLUSH = 3'd6;

    // Base change states
    localparam logic [2:0] BASE_IDLE = 3'd0;
    localparam logic [2:0] BASE_SETTLE = 3'd1;
    localparam logic [2:0] BASE_DRAIN = 3'd2;
    localparam logic [2:0] BASE_SCAN = 3'd3;
    localparam logic [2:0] BASE_CLEAR = 3'd4;

    function automatic logic at_least_two(input logic [3:0] bits);
        at_least_two = (bits[0] && (bits[1] || bits[2] || bits[3]))
                    || (bits[1] && (bits[2] || bits[3]))
                    || (bits[2] && bits[3]);
    endfunction

    function automatic logic [1:0] lowest_way(input logic [3:0] bits);
        lowest_way = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
    endfunction

    // Age bits of a set, one per pair of ways (0,1) (0,2) (0,3) (1,2) (1,3) (2,3),
    // set while the lower way of the pair was used before the higher one
    function automatic logic older(input logic [5:0] pairs, input int a, input int b);
        int low;
        int high;
        low = a < b ? a : b;
        high = a < b ? b : a;
        older = pairs[low == 0 ? high - 1 : low == 1 ? high + 1 : 5] == (a < b);
    endfunction

    // Pick the allowed way used longest ago
    function automatic logic [1:0] oldest_way(input logic [5:0] pairs, input logic [3:0] allowed);
        logic [3:0] oldest;
        for (int a = 0; a < 4; a++) begin
            oldest[a] = allowed[a];
            for (int b = 0; b < 4; b++) begin
                if (b != a && allowed[b] && !older(pairs, a, b)) begin
                    oldest[a] = 1'b0;
                end
            end
        end
        oldest_way = lowest_way(oldest);
    endfunction

    // Entry state
    logic [127:0]      present;
    logic [127:0]      filled;
    logic [127:0]      dirty;
    logic [127:0]      held;
    logic [127:0][6:0] refs;
    logic [31:0][5:0]  age;
    logic [127:0]      empty_before;

    // Tracker and dispatch registers
    logic [2:0]   track_state;
    logic [6:0]   track_entry;
    logic [15:0]  track_context;
    logic [15:0]  victim_context;
    logic [127:0] fill_data;
    logic         d2_valid;
    logic [6:0]   d2_entry;
    logic         fill_write;
    logic         data_claim;
    logic         sequence_store;
    logic [2:0]   base_state;
    logic         flushing;
    logic         flush_start;
    logic [6:0]   flush_entry;
    logic         base_apply;

    // Read the set's tags in L0. A lookup is decided in L1 and applied in L2,
    // so the next one is taken no earlier than L2, and not while the tag
    // memory is being written. A return gives back the references of a read
    // that was stopped before it was issued. It always hits, because a way
    // with references is never evicted, and it passes during a base change,
    // whose drain waits for it.
    logic        l1_valid;
    logic        tag_write_valid;
    logic [4:0]  tag_write_set;
    logic [45:0] tag_write_word;
    logic        lookup_take;
    logic        tag_select;
    logic [4:0]  tag_address;
    logic [45:0] tag_read;

    assign lookup_ready = !l1_valid && !tag_write_valid && (!base_busy || lookup_return);
    assign lookup_take = lookup_valid && lookup_ready;
    assign tag_select = lookup_take || tag_write_valid;
    assign tag_address = tag_write_valid ? tag_write_set : lookup_context[4:0];

    ctx_tag_ram u_tag_ram (
        .clk        (clk),
        .select     (tag_select),
        .write      (tag_write_valid),
        .address    (tag_address),
        .write_data (tag_write_word),
        .read_data  (tag_read)
    );

    logic [15:0] l1_context;
    logic [2:0]  l1_count;
    logic        l1_held;
    logic        l1_return;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l1_valid <= 1'b0;
        end else begin
            l1_valid <= lookup_take;
        end
    end

    // Keep the set also one-hot, so that the set's state is selected without a
    // wide decoder in front of the selection
    logic [31:0] l1_set_select;

    always_ff @(posedge clk) begin
        if (lookup_take) begin
            l1_context <= lookup_context;
            l1_count <= lookup_count;
            l1_held <= lookup_held;
            l1_return <= lookup_return;
            l1_set_select <= 32'd1 << lookup_context[4:0];
        end
    end

    // Gather the four ways of the set in L1
    logic [4:0]       l1_set;
    logic [10:0]      l1_tag;
    logic [3:0][10:0] way_tag;
    logic [3:0]       way_present;
    logic [3:0]       way_filled;
    logic [3:0]       way_dirty;
    logic [3:0]       way_held;
    logic [3:0]       way_evictable;
    logic [3:0]       way_hit;
    logic [3:0][6:0]  way_sum;
    logic [5:0]       set_age;

    assign l1_set = l1_context[4:0];
    assign l1_tag = l1_context[15:5];

    // Select the set's age bits
    logic [5:0][31:0] age_bits;

    for (genvar set = 0; set < 32; set++) begin : g_age_bits
        for (genvar b = 0; b < 6; b++) begin : g_bit
            assign age_bits[b][set] = age[set][b];
        end
    end

    for (genvar b = 0; b < 6; b++) begin : g_set_age
        assign set_age[b] = |(l1_set_select & age_bits[b]);
    end

    for (genvar w = 0; w < 4; w++) begin : g_way
        logic [6:0]       entry;
        logic [31:0]      set_present;
        logic [31:0]      set_filled;
        logic [31:0]      set_dirty;
        logic [31:0]      set_held;
        logic [31:0]      set_empty;
        logic [6:0][31:0] set_refs;
        logic [6:0]       refs_read;
        logic             zero;
        logic             dispatched;

        // Gather this way of every set
        for (genvar set = 0; set < 32; set++) begin : g_set
            assign set_present[set] = present[4*set+w];
            assign set_filled[set] = filled[4*set+w];
            assign set_dirty[set] = dirty[4*set+w];
            assign set_held[set] = held[4*set+w];
            assign set_empty[set] = list_empty[4*set+w];
            for (genvar b = 0; b < 7; b++) begin : g_bit
                assign set_refs[b][set] = refs[4*set+w][b];
            end
        end

        for (genvar b = 0; b < 7; b++) begin : g_refs
            assign refs_read[b] = |(l1_set_select & set_refs[b]);
        end

        assign entry = {l1_set, 2'(w)};
        assign way_tag[w] = tag_read[11*w +: 11];
        assign way_present[w] = |(l1_set_select & set_present);
        assign way_filled[w] = |(l1_set_select & set_filled);
        assign way_dirty[w] = |(l1_set_select & set_dirty);
        assign way_held[w] = |(l1_set_select & set_held);
        assign zero = refs_read == 7'd0;
        assign way_evictable[w] = !way_present[w] || way_filled[w] && zero && |(l1_set_select & set_empty);
        assign way_hit[w] = way_present[w] && way_tag[w] == l1_tag;

        // Add the lookup's count, or take off a return's, and take off a dispatch of this cycle
        assign dispatched = d2_valid && d2_entry == entry;
        assign way_sum[w] = (l1_return ? refs_read - {4'd0, l1_count} : refs_read + {4'd0, l1_count})
                          - {6'd0, dispatched};
    end

    // Choose a hit, else a free way, else the least recently used evictable way
    logic       hit;
    logic [1:0] hit_way;
    logic [1:0] victim_way;
    logic [1:0] target_way;
    logic       victim_found;
    logic       held_allowed;
    logic       grant_hit;
    logic       grant_miss;
    logic       grant;
    logic [6:0] grant_entry;
    logic       writeback_needed;

    assign hit = |way_hit;
    assign hit_way = lowest_way(way_hit);
    assign victim_way = &way_present ? oldest_way(set_age, way_evictable) : lowest_way(~way_present);
    assign victim_found = |way_evictable;
    assign target_way = hit ? hit_way : victim_way;

    // Keep a held fetch off the last evictable way and the last way without held work
    logic [3:0] way_held_allowed;

    for (genvar w = 0; w < 4; w++) begin : g_held
        assign way_held_allowed[w] = (!way_evictable[w] || at_least_two(way_evictable))
                                  && (way_held[w] || at_least_two(~way_held));
    end

    assign held_allowed = way_held_allowed[target_way];

    assign grant_hit = l1_valid && hit && (!l1_held || held_allowed);
    assign grant_miss = l1_valid && !l1_return && !hit && track_state == TRACK_IDLE && victim_found
                     && (!l1_held || held_allowed);
    assign grant = grant_hit || grant_miss;
    assign grant_entry = {l1_set, target_way};
    assign writeback_needed = way_present[victim_way] && way_filled[victim_way] && way_dirty[victim_way];

    // Register the lookup result
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_done <= 1'b0;
        end else begin
            lookup_done <= l1_valid && !l1_return;
        end
    end

    always_ff @(posedge clk) begin
        lookup_granted <= grant;
        lookup_entry <= grant_entry;
        lookup_filled <= grant_hit && (way_filled[target_way] || sequence_store && track_entry == grant_entry);
    end

    // Write the victim's new tag in L2
    logic [45:0] new_tag_word;
    logic [5:0]  age_next;

    // Select each tag with a mux, because Yosys turns a part select at a variable
    // offset into a shift that reads outside the tag and simulates wrongly
    for (genvar w = 0; w < 4; w++) begin : g_new_tag
        assign new_tag_word[11*w +: 11] = victim_way == 2'(w) ? l1_tag : way_tag[w];
    end

    assign new_tag_word[45:44] = 2'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_write_valid <= 1'b0;
        end else begin
            tag_write_valid <= grant_miss;
        end
    end

    always_ff @(posedge clk) begin
        if (l1_valid) begin
            tag_write_set <= l1_set;
            tag_write_word <= new_tag_word;
        end
    end

    // Carry the grant to L2, where it updates the entry, its set's age and the
    // tracker. Nothing but a grant raises a reference count or marks a way, so
    // what L1 found evictable stays so until L2.
    logic       l2_grant;
    logic       l2_miss;
    logic       l2_hit;
    logic       l2_held;
    logic       l2_return;
    logic       l2_emptied;
    logic       l2_writeback;
    logic [6:0] l2_entry;
    logic [6:0] l2_sum;
    logic [5:0] l2_age;
    logic       l2_dispatched;
    logic [6:0] l2_refs;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l2_grant <= 1'b0;
            l2_miss <= 1'b0;
        end else begin
            l2_grant <= grant;
            l2_miss <= grant_miss;
        end
    end

    always_ff @(posedge clk) begin
        if (l1_valid) begin
            l2_hit <= hit;
            l2_held <= l1_held;
            l2_return <= l1_return;
            l2_writeback <= writeback_needed;
            l2_entry <= grant_entry;
            l2_sum <= way_sum[target_way];
            l2_age <= age_next;
        end
    end

    // Take off a dispatch of the L2 cycle too
    assign l2_dispatched = d2_valid && d2_entry == l2_entry;
    assign l2_refs = l2_sum - {6'd0, l2_dispatched};
    assign l2_emptied = l2_grant && l2_return && l2_refs == 7'd0;

    // Make the granted way the most recently used of its set

    assign age_next[0] = target_way != 2'd0 && (target_way == 2'd1 || set_age[0]);
    assign age_next[1] = target_way != 2'd0 && (target_way == 2'd2 || set_age[1]);
    assign age_next[2] = target_way != 2'd0 && (target_way == 2'd3 || set_age[2]);
    assign age_next[3] = target_way != 2'd1 && (target_way == 2'd2 || set_age[3]);
    assign age_next[4] = target_way != 2'd1 && (target_way == 2'd3 || set_age[4]);
    assign age_next[5] = target_way != 2'd2 && (target_way == 2'd3 || set_age[5]);

    for (genvar set = 0; set < 32; set++) begin : g_age
        logic [5:0] set_bits;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                set_bits <= '0;
            end else if (l2_grant && l2_entry[6:2] == 5'(set)) begin
                set_bits <= l2_age;
            end
        end

        assign age[set] = set_bits;
    end

    // Track a dispatch from D1 to D2
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            d2_valid <= 1'b0;
        end else begin
            d2_valid <= dispatch_valid;
        end
    end

    always_ff @(posedge clk) begin
        d2_entry <= dispatch_entry;
    end

    // Keep the entry of D2, or the tracker's after its read, also one-hot. It
    // selects the reference count and sequence number to update without a
    // wide decoder in front of the selection. The read cycle carries no
    // dispatch, so the choice needs only the tracker's state.
    logic [127:0] d2_select;
    logic [6:0]   d2_refs;
    logic         d2_held;
    logic [23:0]  sequence_read;

    for (genvar e = 0; e < 128; e++) begin : g_select
        always_ff @(posedge clk) begin
            d2_select[e] <= track_state == TRACK_READ ? track_entry == 7'(e) : dispatch_entry == 7'(e);
        end
    end

    // Release one reference in D2 and clear the held bit at zero
    logic [6:0] d2_left;
    logic       d2_zero;
    logic       held_cleared;

    assign d2_left = d2_refs - 7'd1;
    assign d2_zero = d2_left == 7'd0;
    assign held_cleared = d2_valid && d2_zero && d2_held && !(l2_grant && l2_entry == d2_entry);

    for (genvar e = 0; e < 128; e++) begin : g_entry
        logic granted;
        logic released;
        logic stored;

        assign granted = l2_grant && l2_entry == 7'(e);
        assign released = d2_valid && d2_select[e];
        assign stored = sequence_store && track_entry == 7'(e);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                present[e] <= 1'b0;
                filled[e] <= 1'b0;
                dirty[e] <= 1'b0;
                held[e] <= 1'b0;
                refs[e] <= '0;
            end else if (base_apply) begin
                present[e] <= 1'b0;
                filled[e] <= 1'b0;
                dirty[e] <= 1'b0;
                held[e] <= 1'b0;
            end else begin
                if (granted) begin
                    refs[e] <= l2_refs;
                    held[e] <= (l2_hit && held[e] || l2_held) && !l2_emptied;
                end else if (released) begin
                    refs[e] <= d2_left;
                    if (d2_zero) begin
                        held[e] <= 1'b0;
                    end
                end
                if (granted && l2_miss) begin
                    present[e] <= 1'b1;
                    filled[e] <= 1'b0;
                end else if (stored) begin
                    filled[e] <= 1'b1;
                end
                if (released) begin
                    dirty[e] <= 1'b1;
                end else if (stored) begin
                    dirty[e] <= 1'b0;
                end
            end
        end
    end

    // Load a sequence number at the fill and advance it at every dispatch. The
    // fill's number is stored, and the entry marked filled and announced, in the
    // cycle after the fill write. That cycle never carries a D2, so that both
    // writers share one bus, and the late fill write drives only the memory and
    // the tracker. The entry is dispatched three cycles after the fill write at
    // the earliest.
    logic [127:0][23:0] sequence_number;
    logic [23:0]        sequence_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sequence_store <= 1'b0;
        end else begin
            sequence_store <= fill_write;
        end
    end

    // Select the count, mark and number of the D2 entry, or the sequence number
    // of the tracker's entry for a writeback, which never meets a D2
    logic [6:0][127:0]  refs_bits;
    logic [23:0][127:0] number_bits;

    for (genvar e = 0; e < 128; e++) begin : g_bits
        for (genvar b = 0; b < 7; b++) begin : g_refs
            assign refs_bits[b][e] = refs[e][b];
        end
        for (genvar b = 0; b < 24; b++) begin : g_number
            assign number_bits[b][e] = sequence_number[e][b];
        end
    end

    for (genvar b = 0; b < 7; b++) begin : g_refs_read
        assign d2_refs[b] = |(d2_select & refs_bits[b]);
    end

    for (genvar b = 0; b < 24; b++) begin : g_number_read
        assign sequence_read[b] = |(d2_select & number_bits[b]);
    end

    assign d2_held = |(d2_select & held);

    assign dispatch_sequence = sequence_read;
    assign sequence_write = sequence_store ? fill_data[23:0] : sequence_read + 24'd1;

    for (genvar e = 0; e < 128; e++) begin : g_sequence
        logic        load;
        logic        sequence_clk;
        logic [23:0] number;

        assign load = sequence_store && track_entry == 7'(e) || d2_valid && d2_select[e];

        clock_gate u_sequence_gate (
            .clk       (clk),
            .enable    (load),
            .scan_en   (scan_en),
            .gated_clk (sequence_clk)
        );

        always_ff @(posedge sequence_clk) begin
            number <= sequence_write;
        end

        assign sequence_number[e] = number;
    end

    // Wake blocked queues after a way may have become usable
    logic freed_next;

    assign freed_next = sequence_store || held_cleared || l2_emptied || |(list_empty & ~empty_before) || base_apply;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            empty_before <= '1;
            ways_freed <= 1'b0;
        end else begin
            empty_before <= list_empty;
            ways_freed <= freed_next;
        end
    end

    // Share the data memory between dispatch reads and the tracker
    // The tracker claims the memory a cycle ahead from its own registers and
    // holds off the dispatcher in the claimed cycle, so that the take of a
    // pick never reaches the tracker. Each writeback read and fill write
    // costs at most one dispatch cycle. Outside a claim the memory reads the
    // entry of every offered pick, taken or not, so that the take does not
    // drive the memory either. The read word is used only in the cycle after
    // a take or after a tracker read.
    logic [127:0] data_read;
    logic         data_select;
    logic [6:0]   data_address;
    logic [127:0] data_write;

    assign dispatch_ready = !data_claim;
    assign fill_write = track_state == TRACK_STORE;
    assign data_select = dispatch_offered || data_claim;
    assign data_address = data_claim ? track_entry : dispatch_entry;
    assign data_write = {fill_data[127:24], 8'd0, track_context};

    ctx_data_ram u_data_ram_0 (
        .clk        (clk),
        .select     (data_select),
        .write      (fill_write),
        .address    (data_address),
        .write_data (data_write[63:0]),
        .read_data  (data_read[63:0])
    );

    ctx_data_ram u_data_ram_1 (
        .clk        (clk),
        .select     (data_select),
        .write      (fill_write),
        .address    (data_address),
        .write_data (data_write[127:64]),
        .read_data  (data_read[127:64])
    );

    // Keep the context number in the bits whose sequence number lives in flops
    assign dispatch_fields = data_read[127:24];
    assign dispatch_context = data_read[15:0];

    assign fill_done = sequence_store;
    assign fill_entry = track_entry;

    // Serve one miss at a time and write a dirty victim back before the fill
    logic        request_load;
    logic [15:0] request_context;
    logic [59:0] request_word;

    assign request_context = track_state == TRACK_LOAD || track_state == TRACK_FLUSH ? victim_context : track_context;

    // Split the address sum at bit 16. The upper part of the base is kept in
    // four chunks of 11 bits, each with its value plus one and whether it is
    // all ones, so that no carry runs across the upper part.
    logic [59:0]      base_pending;
    logic [15:0]      base_lower;
    logic [43:0]      base_upper;
    logic [3:0][10:0] base_chunk_next;
    logic [2:0]       base_chunk_full;
    logic [43:0]      base_upper_next;
    logic [16:0]      request_low;
    logic             request_carry;

    always_ff @(posedge clk) begin
        if (base_write) begin
            base_pending <= base_value;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            base_lower <= '0;
            base_upper <= '0;
            base_chunk_next <= {4{11'd1}};
            base_chunk_full <= '0;
        end else if (base_apply) begin
            base_lower <= base_pending[15:0];
            base_upper <= base_pending[59:16];
            for (int k = 0; k < 4; k++) begin
                base_chunk_next[k] <= base_pending[16+11*k +: 11] + 11'd1;
            end
            for (int k = 0; k < 3; k++) begin
                base_chunk_full[k] <= &base_pending[16+11*k +: 11];
            end
        end
    end

    assign base_upper_next[10:0] = base_chunk_next[0];

    for (genvar k = 1; k < 4; k++) begin : g_chunk
        assign base_upper_next[11*k +: 11] = &base_chunk_full[k-1:0] ? base_chunk_next[k] : base_upper[11*k +: 11];
    end

    assign request_low = {1'b0, base_lower} + {1'b0, request_context};
    assign request_carry = request_low[16];

    assign request_word = {request_carry ? base_upper_next : base_upper, request_low[15:0]};
    assign request_load = l2_miss && !l2_writeback
                       || track_state == TRACK_LOAD && !flushing
                       || track_state == TRACK_FLUSH
                       || track_state == TRACK_WRITEBACK && ctx_req_ready && !flushing;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            track_state <= TRACK_IDLE;
            data_claim <= 1'b0;
            ctx_req_valid <= 1'b0;
            ctx_req_write <= 1'b0;
            ctx_rsp_ready <= 1'b0;
        end else begin
            // Claim the data memory for the cycle of READ and of STORE
            data_claim <= 1'b0;

            case (track_state)
                TRACK_IDLE: begin
                    if (l2_miss) begin
                        track_state <= l2_writeback ? TRACK_READ : TRACK_FILL;
                        data_claim <= l2_writeback;
                        ctx_rsp_ready <= !l2_writeback;
                    end else if (flush_start) begin
                        track_state <= TRACK_READ;
                        data_claim <= 1'b1;
                    end
                end
                TRACK_READ: begin
                    track_state <= TRACK_LOAD;
                end
                TRACK_LOAD: begin
                    track_state <= flushing ? TRACK_FLUSH : TRACK_WRITEBACK;
                end
                TRACK_FLUSH: begin
                    track_state <= TRACK_WRITEBACK;
                end
                TRACK_WRITEBACK: begin
                    if (ctx_req_ready) begin
                        track_state <= flushing ? TRACK_IDLE : TRACK_FILL;
                        ctx_rsp_ready <= !flushing;
                    end
                end
                TRACK_FILL: begin
                    if (ctx_rsp_ready && ctx_rsp_valid) begin
                        track_state <= TRACK_STORE;
                        data_claim <= 1'b1;
                        ctx_rsp_ready <= 1'b0;
                    end
                end
                default: begin
                    track_state <= TRACK_IDLE;
                end
            endcase

            if (request_load) begin
                ctx_req_valid <= 1'b1;
                ctx_req_write <= track_state == TRACK_LOAD || track_state == TRACK_FLUSH;
            end else if (ctx_req_ready) begin
                ctx_req_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        // Load the tracker in L1 for any lookup while it is idle, so that the
        // load does not wait for the tag compare
        if (l1_valid && track_state == TRACK_IDLE) begin
            track_entry <= {l1_set, victim_way};
            track_context <= l1_context;
            victim_context <= {way_tag[victim_way], l1_set};
        end else if (flush_start) begin
            track_entry <= flush_entry;
        end

        // Take the context number of a flushed entry from its data word
        if (track_state == TRACK_LOAD && flushing) begin
            victim_context <= data_read[15:0];
        end
    end

    // Context port request register
    always_ff @(posedge clk) begin
        if (request_load) begin
            ctx_req_addr <= {request_word, 4'd0};
        end
        if (track_state == TRACK_LOAD) begin
            ctx_req_data <= {data_read[127:24], sequence_read};
        end
    end

    // Context port response register
    always_ff @(posedge clk) begin
        if (ctx_rsp_ready && ctx_rsp_valid) begin
            fill_data <= ctx_rsp_data;
        end
    end

    // Change the context base: drain, write every dirty way back to the old
    // base, invalidate, then apply. The drain test is registered, so it is
    // first used two cycles after the write, when the last lookup taken has
    // added its references.
    logic drained;

    always_ff @(posedge clk) begin
        drained <= ~|refs && &list_empty && track_state == TRACK_IDLE && !l1_valid && !l2_grant;
    end

    assign flushing = base_state == BASE_SCAN || base_state == BASE_CLEAR;
    assign flush_start = base_state == BASE_SCAN && track_state == TRACK_IDLE
                      && present[flush_entry] && dirty[flush_entry];
    assign base_apply = base_state == BASE_CLEAR && track_state == TRACK_IDLE;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            base_state <= BASE_IDLE;
            base_busy <= 1'b0;
            flush_entry <= '0;
        end else begin
            case (base_state)
                BASE_IDLE: begin
                    if (base_write) begin
                        base_state <= BASE_SETTLE;
                        base_busy <= 1'b1;
                    end
                end
                BASE_SETTLE: begin
                    base_state <= BASE_DRAIN;
                end
                BASE_DRAIN: begin
                    if (drained) begin
                        base_state <= BASE_SCAN;
                    end
                end
                BASE_SCAN: begin
                    if (track_state == TRACK_IDLE) begin
                        flush_entry <= flush_entry + 7'd1;
                        if (flush_entry == 7'd127) begin
                            base_state <= BASE_CLEAR;
                        end
                    end
                end
                default: begin
                    if (base_apply) begin
                        base_state <= BASE_IDLE;
                        base_busy <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule

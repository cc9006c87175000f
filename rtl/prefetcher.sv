// Prefetcher

module prefetcher (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // pick from the send-queue table, state word and fetch index the cycle after
    input  logic         pick_valid,
    output logic         pick_ready,
    input  logic [8:0]   pick_queue,
    input  logic [15:0]  pick_producer,
    input  logic [3:0]   pick_offset,
    input  logic [61:0]  state_word,
    input  logic [15:0]  state_fetch,

    // packets seen by the send-queue table
    input  logic         touch_valid,
    input  logic [8:0]   touch_queue,
    input  logic         release_valid,
    input  logic [8:0]   release_queue,
    input  logic [15:0]  release_index,

    // reads stopped by a disable or a context base change
    input  logic         disable_valid,
    input  logic [8:0]   disable_queue,
    input  logic         pause_valid,

    // fetch index write
    output logic         commit_valid,
    input  logic         commit_ready,
    output logic [8:0]   commit_queue,
    output logic [15:0]  commit_fetch,
    output logic         commit_drained,
    output logic         commit_rewind,
    output logic [3:0]   rewind_pending,
    output logic [3:0][8:0] rewind_queue,

    // pick finished without a read
    output logic         finish_valid,
    output logic [8:0]   finish_queue,
    output logic         finish_drained,
    output logic         finish_block,

    // read finished
    output logic         done_valid,
    output logic [8:0]   done_queue,

    // context lookup
    output logic         lookup_valid,
    input  logic         lookup_ready,
    output logic [15:0]  lookup_context,
    output logic [2:0]   lookup_count,
    output logic         lookup_held,
    output logic         lookup_return,
    input  logic         lookup_done,
    input  logic         lookup_granted,
    input  logic [6:0]   lookup_entry,
    input  logic         lookup_filled,
    input  logic         fill_done,
    input  logic [6:0]   fill_entry,
    input  logic         ways_freed,

    // descriptor buffer
    input  logic [63:0]  slot_valid,
    input  logic [5:0]   held_count,
    output logic         alloc_valid,
    output logic [5:0]   alloc_slot,
    output logic [8:0]   alloc_queue,
    output logic [1:0]   alloc_index,
    output logic         alloc_held,
    output logic [6:0]   alloc_entry,
    output logic         alloc_context_ready,
    output logic         write_valid,
    output logic [5:0]   write_slot,
    output logic         write_beat,
    output logic [255:0] write_data,
    output logic         write_error,
    input  logic [5:0]   write_next_slot,
    input  logic [8:0]   write_queue,

    // DMA read port
    output logic         dma_req_valid,
    input  logic         dma_req_ready,
    output logic [63:0]  dma_req_addr,
    output logic [1:0]   dma_req_count,
    output logic [5:0]   dma_req_tag,
    input  logic         dma_rsp_valid,
    output logic         dma_rsp_ready,
    input  logic [255:0] dma_rsp_data,
    input  logic [5:0]   dma_rsp_tag,
    input  logic         dma_rsp_last,
    input  logic         dma_rsp_err
);

    // At most 8 of the 64 slots hold held descriptors, so 56 are left for
    // released ones, which cover 112 cycles at one descriptor every two
    localparam int HELD_LIMIT = 8;

    function automatic logic [2:0] saturate_4(input logic [15:0] value);
        saturate_4 = value > 16'd4 ? 3'd4 : value[2:0];
    endfunction

    function automatic logic [2:0] minimum(input logic [2:0] a, input logic [2:0] b);
        minimum = a < b ? a : b;
    endfunction

    // Descriptors from the fetch index that are below the release index, at most four
    function automatic logic [2:0] released_from(input logic [15:0] release_value, input logic [15:0] fetch_value);
        logic [15:0] lead_value;
        lead_value = release_value - fetch_value;
        released_from = lead_value[15] ? 3'd0 : saturate_4(lead_value);
    endfunction

    // Stage 1: state memory read in flight
    logic        valid_1;
    logic [8:0]  queue_1;
    logic [15:0] producer_1;
    logic [3:0]  offset_1;
    logic        valid_2;
    logic        valid_3;
    logic        pick_taken;

    // Take a pick only when stage 2 is sure to be free for it next cycle, and
    // not while stopped reads are still being given back, because the state
    // read would then miss their fetch index rewind
    logic flushing;

    assign pick_ready = !valid_1 && !(valid_2 && valid_3) && !flushing;
    assign pick_taken = pick_valid && pick_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= pick_taken;
        end
    end

    // Mark reads of a disabled queue, or every read after a base change, as
    // stopped. A stopped read is given back instead of being issued.
    logic dead_1;
    logic dead_2;
    logic dead_3;
    logic dead_4;
    logic stop_pick;
    logic stop_1;

    assign stop_pick = pause_valid || disable_valid && disable_queue == pick_queue;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dead_1 <= 1'b0;
        end else begin
            dead_1 <= pick_taken && stop_pick;
        end
    end

    // Stage registers load through clock gates. A pick is never taken in the
    // cycle of a packet, so stage 1 needs no snooping.
    logic stage_1_clk;

    clock_gate u_stage_1_gate (
        .clk       (clk),
        .enable    (pick_taken),
        .scan_en   (scan_en),
        .gated_clk (stage_1_clk)
    );

    always_ff @(posedge stage_1_clk) begin
        queue_1 <= pick_queue;
        producer_1 <= pick_producer;
        offset_1 <= pick_offset;
    end

    // Stage 2: state word registered
    logic        release_hit_1;
    logic        touch_hit_1;
    logic [8:0]  queue_2;
    logic [15:0] producer_2;
    logic [15:0] release_2;
    logic [15:0] fetch_2;
    logic        touched_2;
    logic [41:0] base_2;
    logic [3:0]  size_2;
    logic [15:0] context_2;
    logic        release_hit_2;
    logic        touch_hit_2;
    logic        s2_leave;
    logic        s3_leave;

    logic        s2_cancel;
    logic        stop_2;

    assign release_hit_1 = release_valid && release_queue == queue_1;
    assign touch_hit_1 = touch_valid && touch_queue == queue_1;
    assign release_hit_2 = release_valid && release_queue == queue_2;
    assign touch_hit_2 = touch_valid && touch_queue == queue_2;
    assign stop_1 = pause_valid || disable_valid && disable_queue == queue_1;
    assign stop_2 = pause_valid || disable_valid && disable_queue == queue_2;
    assign s2_leave = valid_2 && !dead_2 && (!valid_3 || s3_leave);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
            dead_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1 || valid_2 && !s2_leave && !s2_cancel;
            if (valid_1) begin
                dead_2 <= dead_1 || stop_1;
            end else if (valid_2) begin
                dead_2 <= dead_2 || stop_2;
            end
        end
    end

    logic stage_2_clk;

    clock_gate u_stage_2_gate (
        .clk       (clk),
        .enable    (valid_1),
        .scan_en   (scan_en),
        .gated_clk (stage_2_clk)
    );

    always_ff @(posedge stage_2_clk) begin
        queue_2 <= queue_1;
        producer_2 <= producer_1;
        fetch_2 <= state_fetch;
        base_2 <= state_word[41:0];
        size_2 <= state_word[45:42];
        context_2 <= state_word[61:46];
    end

    // Follow release advances and new doorbells while the pick is in flight
    logic [15:0] release_1;

    assign release_1 = producer_1 - {12'd0, offset_1};

    always_ff @(posedge clk) begin
        if (valid_1) begin
            release_2 <= release_hit_1 ? release_index : release_1;
            touched_2 <= touch_hit_1;
        end else begin
            if (release_hit_2) begin
                release_2 <= release_index;
            end
            if (touch_hit_2) begin
                touched_2 <= 1'b1;
            end
        end
    end

    // Measure the room in the ring, the posted work and the release distance
    logic [3:0]  size_used;
    logic [15:0] ring_size;
    logic [14:0] ring_slot;
    logic [15:0] to_end;
    logic [15:0] posted;
    logic [15:0] lead;
    logic [15:0] behind;
    logic [2:0]  limit_next;

    assign size_used = size_2 == 4'd0 ? 4'd1 : size_2;
    assign ring_size = 16'd1 << size_used;
    assign ring_slot = fetch_2[14:0] & (ring_size[14:0] - 15'd1);
    assign to_end = ring_size - {1'b0, ring_slot};
    assign posted = producer_2 - fetch_2;
    assign lead = release_2 - fetch_2;
    assign behind = fetch_2 - release_2;
    assign limit_next = !lead[15] ? 3'd4 : behind > 16'd4 ? 3'd0 : 3'd4 - behind[2:0];

    // Bound the read by the posted work and the ring end. The lead limit and
    // the split into released and held descriptors follow in stage 3.
    logic [2:0] span;
    logic [2:0] lead_count;

    assign span = minimum(saturate_4(posted), saturate_4(to_end));
    assign lead_count = lead[15] ? 3'd0 : saturate_4(lead);

    // Stage 3: read size and address
    logic [8:0]  queue_3;
    logic [15:0] release_3;
    logic [15:0] fetch_3;
    logic        touched_3;
    logic [15:0] context_3;
    logic [14:0] address_low_3;
    logic        address_carry_3;
    logic [26:0] address_high_3;
    logic [26:0] address_high_next_3;
    logic [2:0]  posted_3;
    logic        posted_small_3;
    logic [2:0]  span_3;
    logic [2:0]  limit_3;
    logic [2:0]  lead_count_3;
    logic [2:0]  count_raw_3;
    logic        empty_3;
    logic [2:0]  released_count_3;
    logic [2:0]  held_raw_3;
    logic        release_hit_3;
    logic        touch_hit_3;

    logic        stop_3;

    assign release_hit_3 = release_valid && release_queue == queue_3;
    assign touch_hit_3 = touch_valid && touch_queue == queue_3;
    assign stop_3 = pause_valid || disable_valid && disable_queue == queue_3;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
            dead_3 <= 1'b0;
        end else begin
            valid_3 <= s2_leave || valid_3 && !s3_leave;
            if (s2_leave) begin
                dead_3 <= stop_2;
            end else if (valid_3) begin
                dead_3 <= dead_3 || stop_3;
            end
        end
    end

    logic stage_3_clk;

    clock_gate u_stage_3_gate (
        .clk       (clk),
        .enable    (s2_leave),
        .scan_en   (scan_en),
        .gated_clk (stage_3_clk)
    );

    always_ff @(posedge stage_3_clk) begin
        queue_3 <= queue_2;
        fetch_3 <= fetch_2;
        context_3 <= context_2;
        {address_carry_3, address_low_3} <= {1'b0, base_2[14:0]} + {1'b0, ring_slot};
        address_high_3 <= base_2[41:15];
        address_high_next_3 <= base_2[41:15] + 27'd1;
        posted_3 <= saturate_4(posted);
        posted_small_3 <= posted <= 16'd4;
        span_3 <= span;
        limit_3 <= limit_next;
        lead_count_3 <= lead_count;
        empty_3 <= span == 3'd0 || limit_next == 3'd0;
    end

    // Read either released or held descriptors, never both. A released read
    // ends at the release index, so a held read is held whole.
    assign count_raw_3 = minimum(span_3, limit_3);
    assign released_count_3 = minimum(lead_count_3, count_raw_3);
    assign held_raw_3 = lead_count_3 == 3'd0 ? count_raw_3 : 3'd0;

    always_ff @(posedge clk) begin
        if (s2_leave) begin
            release_3 <= release_hit_2 ? release_index : release_2;
            touched_3 <= touched_2 || touch_hit_2;
        end else begin
            if (release_hit_3) begin
                release_3 <= release_index;
            end
            if (touch_hit_3) begin
                touched_3 <= 1'b1;
            end
        end
    end

    // Size the read within the held limit. Slots are not reserved here: the
    // head of the result queue takes them one a cycle as they free up, so a
    // slot lives only from its allocation to its dispatch.
    logic [5:0] promised_held;
    logic [7:0] held_room;
    logic [2:0] held_count_next;
    logic [2:0] count;
    logic       valid_4;
    logic       s3_idle;
    logic       head_refused;
    logic       finish_head;
    logic       s4_cancel;
    logic       s3_to_4;

    // Room for held descriptors, registered and capped at one read. It lags a
    // cycle, which is safe because stage 4 stays full for the cycle after each
    // read is sized. A read just sized is counted from its own register for
    // one cycle before it joins the promised total.
    logic [2:0] sized_held;
    logic [2:0] held_room_read;

    assign held_room = 8'(HELD_LIMIT) - {2'd0, held_count} - {2'd0, promised_held} - {5'd0, sized_held};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_room_read <= '0;
        end else begin
            held_room_read <= held_room[7] ? 3'd0 : held_room > 8'd4 ? 3'd4 : held_room[2:0];
        end
    end

    assign held_count_next = minimum(held_raw_3, held_room_read);
    assign count = released_count_3 + held_count_next;

    // A refusal at the head of the result queue reports first, then stopped
    // reads from stage 4 down. The count is zero when the read is empty, or all
    // held with no held room, which keeps the give-back off the sizing path.
    assign s3_idle = valid_3 && (dead_3 || empty_3 || lead_count_3 == 3'd0 && held_room_read == 3'd0)
                  && !finish_head && !s4_cancel;
    assign s3_to_4 = valid_3 && !dead_3 && count != 3'd0 && !valid_4;
    assign s3_leave = s3_idle || s3_to_4;
    assign s2_cancel = valid_2 && dead_2 && !finish_head && !s4_cancel && !s3_idle;


    // Stage 4: lookup request
    logic [8:0]  queue_4;
    logic [15:0] release_4;
    logic [15:0] fetch_4;
    logic        touched_4;
    logic [15:0] context_4;
    logic [41:0] address_4;
    logic [2:0]  count_4;
    logic [2:0]  held_4;
    logic        drained_4;
    logic        release_hit_4;
    logic        touch_hit_4;
    logic [2:0]  outstanding;
    logic        lookup_taken;
    logic        stop_4;

    assign release_hit_4 = release_valid && release_queue == queue_4;
    assign touch_hit_4 = touch_valid && touch_queue == queue_4;
    assign stop_4 = pause_valid || disable_valid && disable_queue == queue_4;
    assign s4_cancel = valid_4 && dead_4 && !finish_head;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_4 <= 1'b0;
            dead_4 <= 1'b0;
        end else begin
            valid_4 <= s3_to_4 || valid_4 && !lookup_taken && !s4_cancel;
            if (s3_to_4) begin
                dead_4 <= stop_3;
            end else if (valid_4) begin
                dead_4 <= dead_4 || stop_4;
            end
        end
    end

    logic stage_4_clk;

    clock_gate u_stage_4_gate (
        .clk       (clk),
        .enable    (s3_to_4),
        .scan_en   (scan_en),
        .gated_clk (stage_4_clk)
    );

    always_ff @(posedge stage_4_clk) begin
        queue_4 <= queue_3;
        fetch_4 <= fetch_3;
        context_4 <= context_3;
        address_4 <= {address_carry_3 ? address_high_next_3 : address_high_3, address_low_3};
        count_4 <= count;
        held_4 <= held_count_next;
        drained_4 <= posted_small_3 && count == posted_3;
    end

    always_ff @(posedge clk) begin
        if (s3_to_4) begin
            release_4 <= release_hit_3 ? release_index : release_3;
            touched_4 <= touched_3 || touch_hit_3;
        end else begin
            if (release_hit_4) begin
                release_4 <= release_index;
            end
            if (touch_hit_4) begin
                touched_4 <= 1'b1;
            end
        end
    end

    // Give back the references of a stopped read at the head ahead of a new
    // lookup. Only a lookup from this stage fills the result queue.
    logic return_valid;
    logic return_taken;

    assign lookup_valid = return_valid || valid_4 && !dead_4 && outstanding != 3'd4;
    assign lookup_return = return_valid;
    assign lookup_taken = lookup_valid && lookup_ready && !return_valid;
    assign return_taken = return_valid && lookup_ready;
    assign lookup_held = !return_valid && held_4 != 3'd0;

    // Outstanding lookups, oldest at the head
    logic [8:0]  queue_f    [4];
    logic [15:0] context_f  [4];
    logic [2:0]  first_held_f [4];
    logic [15:0] fetch_f    [4];
    logic [15:0] fetch_end_f [4];
    logic [41:0] address_f  [4];
    logic [2:0]  count_f    [4];
    logic [2:0]  held_f     [4];
    logic        drained_f  [4];
    logic        touched_f  [4];
    logic        woken_f    [4];
    logic        answered_f [4];
    logic        granted_f  [4];
    logic [6:0]  entry_f    [4];
    logic        filled_f   [4];
    logic        due_f      [4];
    logic        dead_f     [4];
    logic        rewind_f   [4];
    logic [1:0]  head;
    logic [1:0]  tail;
    logic [1:0]  answer;
    logic        pop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head <= '0;
            tail <= '0;
            answer <= '0;
            outstanding <= '0;
        end else begin
            if (lookup_taken) begin
                tail <= tail + 2'd1;
            end
            if (pop) begin
                head <= head + 2'd1;
            end
            if (lookup_done) begin
                answer <= answer + 2'd1;
            end
            outstanding <= outstanding + {2'd0, lookup_taken} - {2'd0, pop};
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 4; e++) begin
            if (release_valid && release_queue == queue_f[e]) begin
                first_held_f[e] <= released_from(release_index, fetch_f[e]);
            end
            if (touch_valid && touch_queue == queue_f[e]) begin
                touched_f[e] <= 1'b1;
            end
            if (ways_freed) begin
                woken_f[e] <= 1'b1;
            end
            if (fill_done && entry_f[e] == fill_entry) begin
                filled_f[e] <= 1'b1;
            end
        end

        if (lookup_done) begin
            answered_f[answer] <= 1'b1;
            filled_f[answer] <= lookup_filled || fill_done && fill_entry == lookup_entry;
        end

        if (lookup_taken) begin
            first_held_f[tail] <= release_hit_4 ? released_from(release_index, fetch_4) : released_from(release_4, fetch_4);
            touched_f[tail] <= touched_4 || touch_hit_4;
            woken_f[tail] <= ways_freed;
            answered_f[tail] <= 1'b0;
        end
    end

    // Fields written once per entry load through clock gates
    for (genvar e = 0; e < 4; e++) begin : g_entry
        logic        push_clk;
        logic        answer_clk;
        logic [8:0]  queue_q;
        logic [15:0] context_q;
        logic [15:0] fetch_q;
        logic [15:0] fetch_end_q;
        logic [41:0] address_q;
        logic [2:0]  count_q;
        logic [2:0]  held_q;
        logic        drained_q;
        logic        granted_q;
        logic [6:0]  entry_q;

        clock_gate u_push_gate (
            .clk       (clk),
            .enable    (lookup_taken && tail == e[1:0]),
            .scan_en   (scan_en),
            .gated_clk (push_clk)
        );

        clock_gate u_answer_gate (
            .clk       (clk),
            .enable    (lookup_done && answer == e[1:0]),
            .scan_en   (scan_en),
            .gated_clk (answer_clk)
        );

        always_ff @(posedge push_clk) begin
            queue_q <= queue_4;
            context_q <= context_4;
            fetch_q <= fetch_4;
            fetch_end_q <= fetch_4 + {13'd0, count_4};
            address_q <= address_4;
            count_q <= count_4;
            held_q <= held_4;
            drained_q <= drained_4;
        end

        always_ff @(posedge answer_clk) begin
            granted_q <= lookup_granted;
            entry_q <= lookup_entry;
        end

        assign queue_f[e] = queue_q;
        assign context_f[e] = context_q;
        assign fetch_f[e] = fetch_q;
        assign fetch_end_f[e] = fetch_end_q;
        assign address_f[e] = address_q;
        assign count_f[e] = count_q;
        assign held_f[e] = held_q;
        assign drained_f[e] = drained_q;
        assign granted_f[e] = granted_q;
        assign entry_f[e] = entry_q;
    end

    assign lookup_context = return_valid ? context_f[head] : context_4;
    assign lookup_count = return_valid ? count_f[head] : count_4;

    // Free slot candidate, found one cycle ahead. Both outcomes of this
    // cycle's allocation are searched, and the allocation picks one at the end.
    // The candidate is also kept one-hot, so that no decoder precedes the search.
    logic [63:0] tag_busy;
    logic [63:0] open_now;
    logic [63:0] open_after;
    logic        candidate_valid;
    logic [5:0]  candidate;
    logic [63:0] candidate_mask;

    assign open_now = ~slot_valid & ~tag_busy;
    assign open_after = open_now & ~candidate_mask;

    // Find the lowest open slot of each with a tree of two-way choices
    logic [63:0]      low_any [2][7];
    logic [63:0][5:0] low_index [2][7];
    logic [63:0]      low_pick [2][7];

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            for (int level = 0; level <= 6; level++) begin
                low_any[c][level] = '0;
                low_index[c][level] = '0;
                low_pick[c][level] = '0;
            end
        end
        for (int s = 0; s < 64; s++) begin
            low_any[0][0][s] = open_now[s];
            low_any[1][0][s] = open_after[s];
            low_index[0][0][s] = 6'(s);
            low_index[1][0][s] = 6'(s);
        end
        for (int c = 0; c < 2; c++) begin
            for (int level = 1; level <= 6; level++) begin
                for (int n = 0; n < (64 >> level); n++) begin
                    low_any[c][level][n] = low_any[c][level-1][2*n] || low_any[c][level-1][2*n+1];
                    low_index[c][level][n] = low_any[c][level-1][2*n] ? low_index[c][level-1][2*n]
                                                                      : low_index[c][level-1][2*n+1];
                end
            end
            low_pick[c][6][0] = low_any[c][6][0];
            for (int level = 6; level >= 1; level--) begin
                for (int n = 0; n < (64 >> level); n++) begin
                    low_pick[c][level-1][2*n] = low_pick[c][level][n] && low_any[c][level-1][2*n];
                    low_pick[c][level-1][2*n+1] = low_pick[c][level][n] && !low_any[c][level-1][2*n];
                end
            end
        end
    end

    // Count the open slots up to four, so that a read starts taking slots only
    // when all of them are free and can never be stopped halfway. The count
    // lags a cycle, which is safe because the cycle before a read's first
    // slot allocates nothing.
    function automatic logic [3:0] at_least(input logic [63:0] bits);
        logic [63:0][3:0] node;
        logic [3:0]       left;
        logic [3:0]       right;
        logic [3:0]       sum;
        for (int s = 0; s < 64; s++) begin
            node[s] = {3'd0, bits[s]};
        end
        for (int width = 64; width > 1; width = width / 2) begin
            for (int n = 0; n < width / 2; n++) begin
                left = node[2*n];
                right = node[2*n+1];
                for (int k = 0; k < 4; k++) begin
                    sum[k] = left[k] || right[k];
                    for (int i = 0; i < k; i++) begin
                        sum[k] = sum[k] || left[i] && right[k-1-i];
                    end
                end
                node[n] = sum;
            end
        end
        at_least = node[0];
    endfunction

    logic [3:0] open_at_least;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open_at_least <= '0;
        end else begin
            open_at_least <= at_least(open_now);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            candidate <= '0;
            candidate_mask <= '0;
        end else if (alloc_valid) begin
            candidate_valid <= low_any[1][6][0];
            candidate <= low_index[1][6][0];
            candidate_mask <= low_pick[1][0];
        end else begin
            candidate_valid <= low_any[0][6][0];
            candidate <= low_index[0][6][0];
            candidate_mask <= low_pick[0][0];
        end
    end

    // Allocate the head's slots one a cycle, then issue its read
    logic        head_answered;
    logic        head_granted;
    logic [1:0]  step;
    logic        last_step;
    logic [5:0]  first_slot;
    logic [1:0]  slot_index;
    logic        request_valid;
    logic [41:0] request_address;
    logic [1:0]  request_count;
    logic [5:0]  request_tag;
    logic [3:0]  elapsed;
    logic        pace_start;

    logic        open_enough;
    logic        dead_pop;

    assign head_answered = outstanding != 3'd0 && answered_f[head];
    assign head_refused = head_answered && !granted_f[head];
    assign head_granted = head_answered && granted_f[head];
    assign finish_head = head_refused && !dead_f[head];
    assign last_step = {1'b0, step} == count_f[head] - 3'd1;
    assign open_enough = open_at_least[2'(count_f[head] - 3'd1)];

    // Start taking the slots of a read only when its request can go out as
    // soon as they are all taken, so that no slot waits for the pacing below
    assign pace_start = step != 2'd0 || !request_valid && elapsed >= {1'b0, count_f[head]} && open_enough;
    assign alloc_valid = head_granted && !dead_f[head] && !due_f[head] && candidate_valid && pace_start
                      && (!last_step || !request_valid);

    // Drop a stopped read at the head once answered and rewound, giving its
    // references back in the same cycle when it was granted
    assign return_valid = head_granted && dead_f[head] && !rewind_f[head];
    assign dead_pop = head_answered && dead_f[head] && !rewind_f[head] && (!granted_f[head] || return_taken);
    assign pop = finish_head || alloc_valid && last_step || dead_pop;

    // Stop every read that is not yet taking slots. The oldest stopped read of
    // each queue rewinds the queue's fetch index to its own first descriptor.
    logic [1:0] place_f [4];
    logic [3:0] entry_stop;
    logic [3:0] entry_first;
    logic       push_stop;
    logic       push_first;

    always_comb begin
        for (int e = 0; e < 4; e++) begin
            place_f[e] = 2'(e) - head;
            entry_stop[e] = {1'b0, place_f[e]} < outstanding && !dead_f[e]
                         && (pause_valid || disable_valid && disable_queue == queue_f[e])
                         && !(place_f[e] == 2'd0 && (step != 2'd0 || alloc_valid || finish_head));
        end
        for (int e = 0; e < 4; e++) begin
            entry_first[e] = entry_stop[e];
            for (int a = 0; a < 4; a++) begin
                if (a != e && entry_stop[a] && place_f[a] < place_f[e] && queue_f[a] == queue_f[e]) begin
                    entry_first[e] = 1'b0;
                end
            end
        end
        push_stop = lookup_taken && stop_4;
        push_first = push_stop;
        for (int a = 0; a < 4; a++) begin
            if (entry_stop[a] && queue_f[a] == queue_4) begin
                push_first = 1'b0;
            end
        end
    end

    // Write the fetch index back as soon as a grant comes in, so that the
    // queue can be picked again while its slots are still being allocated.
    // A grant that finds the port busy waits as due, and due ones and rewinds
    // go first. Reads of one queue are contiguous, so a rewind and a due write
    // of the same queue carry the same index.
    logic       due_any;
    logic [1:0] due_entry;
    logic [1:0] commit_entry;
    logic       grant_now;

    always_comb begin
        due_any = 1'b0;
        due_entry = '0;
        for (int e = 3; e >= 0; e--) begin
            if (due_f[e] || rewind_f[e]) begin
                due_any = 1'b1;
                due_entry = 2'(e);
            end
        end
    end

    assign grant_now = lookup_done && lookup_granted && !dead_f[answer];
    assign commit_entry = due_any ? due_entry : answer;
    assign commit_valid = due_any || grant_now;
    assign commit_queue = queue_f[commit_entry];
    assign commit_rewind = due_any && rewind_f[due_entry];
    assign commit_fetch = commit_rewind ? fetch_f[due_entry] : fetch_end_f[commit_entry];
    assign commit_drained = !commit_rewind && drained_f[commit_entry] && !touched_f[commit_entry];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int e = 0; e < 4; e++) begin
                due_f[e] <= 1'b0;
                dead_f[e] <= 1'b0;
                rewind_f[e] <= 1'b0;
            end
        end else begin
            if (due_any && commit_ready) begin
                due_f[due_entry] <= 1'b0;
                rewind_f[due_entry] <= 1'b0;
            end
            if (grant_now && (due_any || !commit_ready) && !entry_stop[answer]) begin
                due_f[answer] <= 1'b1;
            end
            for (int e = 0; e < 4; e++) begin
                if (entry_stop[e]) begin
                    due_f[e] <= 1'b0;
                    dead_f[e] <= 1'b1;
                    rewind_f[e] <= entry_first[e];
                end
            end
            if (lookup_taken) begin
                dead_f[tail] <= push_stop;
                rewind_f[tail] <= push_first;
            end
        end
    end

    for (genvar e = 0; e < 4; e++) begin : g_rewind
        assign rewind_pending[e] = rewind_f[e];
        assign rewind_queue[e] = queue_f[e];
    end

    assign flushing = valid_2 && dead_2 || valid_3 && dead_3 || valid_4 && dead_4
                   || rewind_f[0] || rewind_f[1] || rewind_f[2] || rewind_f[3];

    // Give the pick back on a refusal, a stopped read or when there is nothing to read
    assign finish_valid = finish_head || s4_cancel || s3_idle || s2_cancel;
    assign finish_queue = finish_head ? queue_f[head] : s4_cancel ? queue_4 : s3_idle ? queue_3 : queue_2;
    assign finish_drained = !finish_head && !s4_cancel && s3_idle && !dead_3 && empty_3 && !touched_3;
    assign finish_block = finish_head && !woken_f[head];

    // Mark a descriptor held when its index is at or beyond the release index.
    // The buffer applies a release announced in this same cycle.
    assign slot_index = fetch_f[head][1:0] + step;

    assign alloc_slot = candidate;
    assign alloc_queue = queue_f[head];
    assign alloc_index = slot_index;
    assign alloc_held = {1'b0, step} >= first_held_f[head];
    assign alloc_entry = entry_f[head];
    assign alloc_context_ready = filled_f[head] || fill_done && fill_entry == entry_f[head];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step <= '0;
        end else if (alloc_valid) begin
            step <= last_step ? 2'd0 : step + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (alloc_valid && step == 2'd0) begin
            first_slot <= candidate;
        end
    end

    // Track promised held descriptors until their slots are taken or their read is stopped
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sized_held <= '0;
            promised_held <= '0;
        end else begin
            sized_held <= s3_to_4 ? held_count_next : 3'd0;
            promised_held <= promised_held + {3'd0, sized_held} - (pop ? {3'd0, held_f[head]} : 6'd0)
                           - (s4_cancel ? {3'd0, held_4} : 6'd0);
        end
    end

    // Pace the requests at the rate of the response port. A read goes out at
    // least two cycles for each of its own descriptors after the one before
    // it, so a host whose latency from request to last beat is fixed never
    // has to queue a response.
    logic [3:0] elapsed_next;
    logic [1:0] request_count_next;
    logic       request_open;
    logic       request_taken;

    assign request_taken = request_valid && request_open && dma_req_ready;
    assign elapsed_next = request_taken ? 4'd1 : elapsed == 4'd8 ? 4'd8 : elapsed + 4'd1;
    assign request_count_next = alloc_valid && last_step ? 2'(count_f[head] - 3'd1) : request_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            elapsed <= 4'd8;
            request_open <= 1'b1;
        end else begin
            elapsed <= elapsed_next;
            request_open <= elapsed_next >= {1'b0, request_count_next, 1'b0} + 4'd2;
        end
    end

    // DMA request register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else if (alloc_valid && last_step) begin
            request_valid <= 1'b1;
        end else if (request_taken) begin
            request_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (alloc_valid && last_step) begin
            request_address <= address_f[head];
            request_count <= 2'(count_f[head] - 3'd1);
            request_tag <= step == 2'd0 ? candidate : first_slot;
        end
    end

    assign dma_req_valid = request_valid && request_open;
    assign dma_req_addr = {16'd0, request_address, 6'd0};
    assign dma_req_count = request_count;
    assign dma_req_tag = request_tag;

    // DMA response port register
    logic         response_valid;
    logic [255:0] response_data;
    logic [5:0]   response_tag;
    logic         response_last;
    logic         response_error;

    assign dma_rsp_ready = 1'b1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= dma_rsp_valid;
        end
    end

    always_ff @(posedge clk) begin
        response_data <= dma_rsp_data;
        response_tag <= dma_rsp_tag;
        response_last <= dma_rsp_last;
        response_error <= dma_rsp_err;
    end

    // Walk the slots of the read: the tag is its first slot, the rest follow the links
    logic       in_read;
    logic [5:0] current_slot;
    logic       current_beat;
    logic [5:0] current_tag;
    logic [5:0] read_tag;

    assign write_valid = response_valid;
    assign write_slot = in_read ? current_slot : response_tag;
    assign write_beat = in_read && current_beat;
    assign write_data = response_data;
    assign write_error = response_error;
    assign read_tag = in_read ? current_tag : response_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_read <= 1'b0;
        end else if (response_valid) begin
            in_read <= !response_last;
        end
    end

    always_ff @(posedge clk) begin
        if (response_valid) begin
            current_tag <= read_tag;
            current_slot <= write_beat ? write_next_slot : write_slot;
            current_beat <= !write_beat;
        end
    end

    assign done_valid = response_valid && response_last;
    assign done_queue = write_queue;

    // A tag stays busy from the request to the last beat of its read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_busy <= '0;
        end else begin
            tag_busy <= (tag_busy | (alloc_valid && step == 2'd0 ? candidate_mask : 64'd0))
                      & ~(done_valid ? 64'd1 << read_tag : 64'd0);
        end
    end

endmodule

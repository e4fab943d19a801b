// ============================================================================
// xip_miss_seq.sv
// Fill queue, prefetch, decryption and line install
// ============================================================================

module xip_miss_seq (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  phy_in_reset,
    input  logic                  flush_start,
    input  logic                  buffer_clear,

    // L3 result
    input  logic                  result_valid,
    input  logic                  result_port,
    input  logic [1:0]            result_kind,
    input  logic                  result_keep,
    input  logic [24:2]           result_flash_addr,
    input  logic [1:0]            result_key_slot,
    input  logic                  result_window_hit,
    input  logic                  result_last_line,
    input  logic                  result_hit,
    input  logic [3:1]            result_way_hit,

    // Replacement
    output logic                  access_valid,
    output logic [7:0]            access_set,
    output logic [1:0]            access_way,
    output logic                  avoid_valid,
    output logic [1:0]            avoid_way,
    input  logic [1:0]            victim_way,

    // Ports, index 0 code and 1 system
    output logic [1:0]            port_fill_hit,
    output logic [1:0][31:0]      port_fill_hit_word,
    output logic [1:0]            port_deliver,
    output logic [1:0][31:0]      port_deliver_word,
    output logic [1:0]            port_fill_error,
    output logic [1:0]            port_reissue,

    // Prefetch probe
    output logic                  probe_valid,
    output logic [24:5]           probe_line,
    output logic [1:0]            probe_key_slot,
    input  logic                  probe_grant,

    // Line install
    output logic                  install_valid,
    output logic [1:0]            install_step,
    output logic [7:0]            install_set,
    output logic [1:0]            install_way,
    output logic [15:0]           install_tag,
    output logic [63:0]           install_even,
    output logic [63:0]           install_odd,
    input  logic                  install_grant,

    // Command FIFO write side
    output logic                  cmd_push,
    output logic [26:0]           cmd_data,
    input  logic                  cmd_full,

    // Data FIFO read side
    output logic                  data_pop,
    input  logic                  data_empty,
    input  logic [17:0]           data_entry,

    // Abort request
    output logic                  abort_toggle,
    output logic [2:0]            abort_txn,

    // AES engine
    output logic                  aes_start,
    output logic                  aes_clear,
    output logic [127:0]          aes_key,
    output logic [63:0]           aes_nonce,
    output logic [24:5]           aes_line,
    input  logic                  aes_ready,
    input  logic                  aes_done,
    input  logic [255:0]          aes_keystream,
    output logic                  key_copy_ok,

    // Key slots
    input  logic [3:0][127:0]     slot_key,
    input  logic [3:0][63:0]      slot_nonce,
    input  logic                  key_copy,
    input  logic [1:0]            key_copy_slot,
    input  logic                  key_pending,
    input  logic [127:0]          pending_key,
    input  logic [63:0]           pending_nonce,
    output logic                  prior_key_held
);

    localparam logic [1:0] KIND_DEMAND = 2'd0;
    localparam logic [1:0] KIND_PROBE  = 2'd2;

    // Install counter: four writes, two cycles of matching, then retired
    localparam logic [2:0] INSTALL_LINGER  = 3'd4;
    localparam logic [2:0] INSTALL_RETIRED = 3'd6;

    // ------------------------------------------------------------------------
    // Fill entries
    // ------------------------------------------------------------------------

    logic [1:0]             valid;
    logic [1:0]             issued;
    logic [1:0]             ended;
    logic [1:0]             prefetch;
    logic [1:0]             aborted;
    logic [1:0]             stale;
    logic [1:0]             keyed;
    logic [1:0]             moved;
    logic [1:0]             prior;
    logic [1:0][15:0]       halfword_valid;
    logic [1:0][2:0]        install_count;
    logic [1:0][2:0]        txn;
    logic [1:0][24:5]       line;
    logic [1:0][1:0]        key_slot;
    logic [1:0][2:0]        critical;
    logic [1:0][1:0]        way;
    logic [1:0][15:0][15:0] fill_buffer;
    logic                   older;

    // The older entry when both are valid, else the valid one
    logic       first;
    logic       second;
    logic [1:0] complete;
    logic [1:0] installable;

    assign first  = (valid[0] && valid[1]) ? older : valid[1];
    assign second = !first;

    for (genvar i = 0; i < 2; i++) begin : g_status
        assign complete[i] = &halfword_valid[i];
        assign installable[i] = valid[i] && ended[i] && complete[i] && !stale[i] && !aborted[i];
    end

    // ------------------------------------------------------------------------
    // L3 decision
    // ------------------------------------------------------------------------

    logic        demand_miss;
    logic        probe_miss;
    logic [24:5] result_line;
    logic [2:0]  result_word;
    logic [7:0]  result_set;
    logic [1:0]  same_line;
    logic [1:0]  joinable;
    logic        match;
    logic        match_entry;
    logic        word_ready;
    logic        fill_hit;
    logic        join_fill;
    logic        need_flash;
    logic        miss_error;
    logic [1:0]  push_now;
    logic [1:0]  drop_candidate;
    logic [1:0]  abort_candidate;
    logic [1:0]  drop;
    logic [1:0]  abort_now;
    logic        abort_busy;
    logic        abort_quiet;
    logic [1:0]  free_slot;
    logic        allocate_demand;
    logic        allocate_probe;
    logic        allocate;
    logic        retry_now;
    logic        target;
    logic        other;
    logic        convert;

    assign demand_miss = result_valid && (result_kind == KIND_DEMAND) && result_window_hit && !result_hit;
    assign probe_miss  = result_valid && (result_kind == KIND_PROBE) && !result_hit;
    assign result_line = result_flash_addr[24:5];
    assign result_word = result_flash_addr[4:2];
    assign result_set  = result_flash_addr[12:5];

    // A fill can be joined until it retires, unless it is stale, aborted or
    // ended without all of its data.
    for (genvar i = 0; i < 2; i++) begin : g_match
        assign same_line[i] = valid[i] && (line[i] == result_line) && (key_slot[i] == result_key_slot);
        assign joinable[i] = same_line[i] && !stale[i] && !aborted[i] && !(ended[i] && !complete[i]) && (install_count[i] != INSTALL_RETIRED);
    end

    assign match = |joinable;
    assign match_entry = joinable[1];
    assign word_ready = halfword_valid[match_entry][2*result_word] && halfword_valid[match_entry][2*result_word+1];
    assign fill_hit = demand_miss && match && word_ready;
    assign join_fill = demand_miss && match && !word_ready;
    assign convert = demand_miss && match && prefetch[match_entry];

    // A demand miss that needs the flash drops a queued prefetch or aborts an
    // issued one. A prefetch pushed in this cycle counts as issued.
    assign need_flash = demand_miss && !match;
    assign miss_error = need_flash && phy_in_reset;

    for (genvar i = 0; i < 2; i++) begin : g_prefetch
        assign drop_candidate[i] = valid[i] && prefetch[i] && !issued[i] && !push_now[i];
        assign abort_candidate[i] = valid[i] && prefetch[i] && (issued[i] || push_now[i]) && !aborted[i] && !ended[i];
        assign drop[i] = need_flash && !phy_in_reset && drop_candidate[i];
        assign free_slot[i] = !valid[i] || drop[i];
    end

    assign abort_now[0] = need_flash && !phy_in_reset && !abort_busy && abort_quiet && abort_candidate[0];
    assign abort_now[1] = need_flash && !phy_in_reset && !abort_busy && abort_quiet && abort_candidate[1] && !abort_candidate[0];

    assign allocate_demand = need_flash && !phy_in_reset && (|free_slot);
    assign retry_now = need_flash && !phy_in_reset && !(|free_slot);
    assign allocate_probe = probe_miss && !phy_in_reset && !(|same_line) && !(valid[0] && valid[1]);
    assign allocate = allocate_demand || allocate_probe;
    assign target = allocate_demand ? !free_slot[0] : valid[0];
    assign other = !target;

    // Victim, away from the way of the fill that stays in the queue
    assign avoid_valid = valid[other] && !drop[other] && (line[other][12:5] == result_set);
    assign avoid_way = way[other];

    // ------------------------------------------------------------------------
    // Replacement access
    // ------------------------------------------------------------------------

    logic [1:0] hit_way;

    assign hit_way = {result_way_hit[3] || result_way_hit[2], result_way_hit[3] || result_way_hit[1]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_set   <= 8'd0;
            access_way   <= 2'd0;
        end else begin
            access_valid <= result_valid && (result_hit || allocate);
            access_set   <= result_set;
            access_way   <= result_hit ? hit_way : victim_way;
        end
    end

    // ------------------------------------------------------------------------
    // Command issue
    // ------------------------------------------------------------------------

    // Fills go out in order. A demand goes out at once, a prefetch only when
    // the flash has finished every older fill, so that a later demand can
    // still drop it.
    logic [1:0] push_ready;
    logic       push_entry;
    logic [2:0] txn_count;

    for (genvar i = 0; i < 2; i++) begin : g_push
        logic older_done;
        logic older_issued;

        assign older_done   = !valid[1-i] || (first == 1'(i)) || ended[1-i];
        assign older_issued = !valid[1-i] || (first == 1'(i)) || issued[1-i];
        assign push_ready[i] = valid[i] && !issued[i] && (prefetch[i] ? (older_done && !stale[i]) : older_issued);
    end

    assign push_entry = push_ready[first] ? first : second;
    assign cmd_push = (|push_ready) && !cmd_full && !phy_in_reset;
    assign cmd_data = {txn_count, prefetch[push_entry], line[push_entry], critical[push_entry]};

    for (genvar i = 0; i < 2; i++) begin : g_push_now
        assign push_now[i] = cmd_push && (push_entry == i);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            txn_count <= 3'd0;
        end else if (cmd_push) begin
            txn_count <= txn_count + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Abort request
    // ------------------------------------------------------------------------

    logic abort_entry;

    // Toggle settling time
    // The register and toggle are not written again for 10 cycles after a
    // flip, the longest time the PHY side takes to see it (two phy_clk edges
    // and the 8.333 ns crossing bound), so two aborts never merge.
    localparam logic [3:0] ABORT_SETTLE = 4'd10;

    logic [3:0] abort_settle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abort_settle <= 4'd0;
        end else if (|abort_now) begin
            abort_settle <= ABORT_SETTLE;
        end else if (abort_settle != 4'd0) begin
            abort_settle <= abort_settle - 4'd1;
        end
    end

    assign abort_quiet = (abort_settle == 4'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abort_busy   <= 1'b0;
            abort_entry  <= 1'b0;
            abort_toggle <= 1'b0;
            abort_txn    <= 3'd0;
        end else if (phy_in_reset) begin
            abort_busy   <= 1'b0;
            abort_toggle <= 1'b0;
            abort_txn    <= 3'd0;
        end else if (|abort_now) begin
            abort_busy   <= 1'b1;
            abort_entry  <= abort_now[1];
            abort_toggle <= !abort_toggle;
            abort_txn    <= issued[abort_now[1]] ? txn[abort_now[1]] : txn_count;
        end else if (abort_busy && (ended[abort_entry] || !valid[abort_entry])) begin
            abort_busy <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Keystream
    // ------------------------------------------------------------------------

    // One line at a time, in queue order. The key slot cannot change while
    // the engine is busy, because the configuration parser copies a key only
    // while key_copy_ok is high.
    logic       aes_owner;
    logic       aes_owner_valid;
    logic [1:0] key_need;
    logic       key_candidate;
    logic       key_candidate_valid;
    logic       aes_free;
    logic       aes_entry;
    logic       owner_gone;

    for (genvar i = 0; i < 2; i++) begin : g_key_need
        assign key_need[i] = valid[i] && !keyed[i] && !aborted[i] && !ended[i];
    end

    assign key_candidate = key_need[first] ? first : second;
    assign key_candidate_valid = key_need[first] || (key_need[second] && (!valid[first] || keyed[first] || aborted[first] || ended[first]));

    assign owner_gone = !valid[aes_owner] || !keyed[aes_owner] || aborted[aes_owner];
    assign aes_free = aes_ready && (!aes_owner_valid || owner_gone || ended[aes_owner]);
    assign aes_clear = phy_in_reset || (aes_owner_valid && owner_gone && !aes_ready);
    assign aes_start = key_candidate_valid && aes_free && !aes_clear;
    assign key_copy_ok = aes_ready && !aes_start;

    // Between a key copy and the slot's write, the slot holds the old key,
    // which only the fills marked prior keep
    logic new_key;

    assign aes_entry = aes_start ? key_candidate : aes_owner;
    assign new_key   = key_pending && (key_slot[aes_entry] == key_copy_slot) && !prior[aes_entry];
    assign aes_key   = new_key ? pending_key : slot_key[key_slot[aes_entry]];
    assign aes_nonce = new_key ? pending_nonce : slot_nonce[key_slot[aes_entry]];
    assign aes_line  = line[aes_entry];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aes_owner       <= 1'b0;
            aes_owner_valid <= 1'b0;
        end else if (aes_clear) begin
            aes_owner_valid <= 1'b0;
        end else if (aes_start) begin
            aes_owner       <= key_candidate;
            aes_owner_valid <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Data reception
    // ------------------------------------------------------------------------

    // The FIFO is read in every cycle that it holds an entry. Entries belong
    // to the oldest issued fill that has not ended.
    logic [1:0]  receiving;
    logic        receive_entry;
    logic        receive_any;
    logic        entry_in;
    logic        entry_last;
    logic        entry_nodata;
    logic [3:0]  receive_count;
    logic [3:0]  halfword_index;
    logic        keystream_ready;
    logic        data_take;
    logic [15:0] plain;

    for (genvar i = 0; i < 2; i++) begin : g_receiving
        assign receiving[i] = valid[i] && issued[i] && !ended[i];
    end

    assign receive_entry = (receiving[0] && receiving[1]) ? first : receiving[1];
    assign receive_any = |receiving;

    assign data_pop = !data_empty;
    assign entry_in = !data_empty && receive_any;
    assign entry_last = data_entry[17];
    assign entry_nodata = data_entry[16];

    assign halfword_index = {critical[receive_entry], 1'b0} + receive_count;
    assign keystream_ready = aes_done && aes_owner_valid && (aes_owner == receive_entry) && keyed[receive_entry];
    assign data_take = entry_in && !entry_nodata && keystream_ready && !aborted[receive_entry];
    assign plain = data_entry[15:0] ^ aes_keystream[16*halfword_index +: 16];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receive_count <= 4'd0;
        end else if (phy_in_reset) begin
            receive_count <= 4'd0;
        end else if (entry_in && entry_last) begin
            receive_count <= 4'd0;
        end else if (entry_in && !entry_nodata) begin
            receive_count <= receive_count + 4'd1;
        end
    end

    // Fill buffers, one clock gate for each halfword
    for (genvar i = 0; i < 2; i++) begin : g_fill_buffer
        for (genvar h = 0; h < 16; h++) begin : g_halfword
            logic halfword_clk;

            xip_clock_gate u_gate (
                .clk       (clk),
                .enable    (data_take && (receive_entry == i) && (halfword_index == h)),
                .scan_en   (scan_en),
                .gated_clk (halfword_clk)
            );

            logic [15:0] value;

            always_ff @(posedge halfword_clk) begin
                value <= plain;
            end

            assign fill_buffer[i][h] = value;
        end
    end

    // ------------------------------------------------------------------------
    // Waiting reads
    // ------------------------------------------------------------------------

    // A read waits for one word of one fill. The critical word is forwarded
    // from the FIFO head in the cycle its second halfword is read.
    logic [1:0]      waiting;
    logic [1:0]      wait_entry;
    logic [1:0][2:0] wait_word;
    logic [1:0]      retry;
    logic [1:0]      error_pending;
    logic [1:0]      waiter_on;
    logic [1:0]      wait_fail;
    logic [1:0][31:0] hit_word;

    for (genvar p = 0; p < 2; p++) begin : g_port
        logic        low_ready;
        logic        high_ready;
        logic        forward;
        logic [31:0] buffer_word;

        assign low_ready  = halfword_valid[wait_entry[p]][2*wait_word[p]];
        assign high_ready = halfword_valid[wait_entry[p]][2*wait_word[p]+1];
        assign forward = data_take && (receive_entry == wait_entry[p]) && (halfword_index == {wait_word[p], 1'b1});
        assign buffer_word = {fill_buffer[wait_entry[p]][2*wait_word[p]+1], fill_buffer[wait_entry[p]][2*wait_word[p]]};

        assign port_deliver[p] = waiting[p] && low_ready && (high_ready || forward);
        assign port_deliver_word[p] = {high_ready ? buffer_word[31:16] : plain, buffer_word[15:0]} & {32{port_deliver[p]}};
        assign wait_fail[p] = waiting[p] && !port_deliver[p] && (phy_in_reset || !valid[wait_entry[p]] || (ended[wait_entry[p]] && !(low_ready && high_ready)));
        assign port_fill_error[p] = wait_fail[p] || error_pending[p];
        assign port_reissue[p] = retry[p] && !(valid[0] && valid[1]);

        assign port_fill_hit[p] = fill_hit && (result_port == p);
        assign hit_word[p] = {fill_buffer[match_entry][2*result_word+1], fill_buffer[match_entry][2*result_word]};
        assign port_fill_hit_word[p] = hit_word[p] & {32{port_fill_hit[p]}};

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                waiting[p]       <= 1'b0;
                wait_entry[p]    <= 1'b0;
                wait_word[p]     <= 3'd0;
                retry[p]         <= 1'b0;
                error_pending[p] <= 1'b0;
            end else begin
                error_pending[p] <= miss_error && (result_port == p);
                if ((allocate_demand || join_fill) && (result_port == p)) begin
                    waiting[p]    <= 1'b1;
                    wait_entry[p] <= allocate_demand ? target : match_entry;
                    wait_word[p]  <= result_word;
                end else if (port_deliver[p] || wait_fail[p]) begin
                    waiting[p] <= 1'b0;
                end
                if (retry_now && (result_port == p)) begin
                    retry[p] <= 1'b1;
                end else if (port_reissue[p]) begin
                    retry[p] <= 1'b0;
                end
            end
        end
    end

    // The slot keeps its old key until every such entry is keyed
    assign prior_key_held = |(valid & prior & ~keyed & ~aborted & ~ended);

    for (genvar i = 0; i < 2; i++) begin : g_waiter_on
        assign waiter_on[i] = (waiting[0] && (wait_entry[0] == i)) || (waiting[1] && (wait_entry[1] == i));
    end

    // ------------------------------------------------------------------------
    // Line install
    // ------------------------------------------------------------------------

    logic [1:0]  install_ready;
    logic        install_entry;
    logic [14:0] tag_fields;
    logic [1:0][255:0] buffer_line;

    for (genvar i = 0; i < 2; i++) begin : g_install_ready
        assign install_ready[i] = installable[i] && (install_count[i] < INSTALL_LINGER);
        assign buffer_line[i] = fill_buffer[i];
    end

    assign install_entry = install_ready[first] ? first : second;
    assign install_valid = (|install_ready) && !phy_in_reset;
    assign install_step  = install_count[install_entry][1:0];
    assign install_set   = line[install_entry][12:5];
    assign install_way   = way[install_entry];
    assign tag_fields    = {1'b1, key_slot[install_entry], line[install_entry][24:13]};
    assign install_tag   = {^tag_fields, tag_fields};
    assign install_even  = install_step[1] ? buffer_line[install_entry][191:128] : buffer_line[install_entry][63:0];
    assign install_odd   = install_step[1] ? buffer_line[install_entry][255:192] : buffer_line[install_entry][127:64];

    // ------------------------------------------------------------------------
    // Entry state
    // ------------------------------------------------------------------------

    logic [1:0] finished;
    logic [1:0] release_entry;
    logic [1:0] allocate_entry;
    logic [1:0] moved_now;
    logic [1:0] prior_now;

    for (genvar i = 0; i < 2; i++) begin : g_entry
        logic entry_clk;

        assign finished[i] = valid[i] && ended[i] && (installable[i] ? (install_count[i] == INSTALL_RETIRED) : 1'b1);
        assign release_entry[i] = (finished[i] && !waiter_on[i]) || drop[i] || (valid[i] && stale[i] && prefetch[i] && !issued[i]);
        assign allocate_entry[i] = allocate && (target == i);

        // A packet that took effect after the lookup of one of the entry's
        // reads, followed by a key copy into its slot before its keystream,
        // would mix two configurations, so the entry keeps the slot's
        // previous key.
        assign moved_now[i] = moved[i] || buffer_clear || (join_fill && (match_entry == i) && !result_keep);
        assign prior_now[i] = key_copy && moved_now[i] && !keyed[i] && (key_slot[i] == key_copy_slot);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid[i]          <= 1'b0;
                issued[i]         <= 1'b0;
                ended[i]          <= 1'b0;
                prefetch[i]       <= 1'b0;
                aborted[i]        <= 1'b0;
                stale[i]          <= 1'b0;
                keyed[i]          <= 1'b0;
                moved[i]          <= 1'b0;
                prior[i]          <= 1'b0;
                halfword_valid[i] <= 16'd0;
                install_count[i]  <= 3'd0;
                txn[i]            <= 3'd0;
            end else if (phy_in_reset) begin
                valid[i] <= 1'b0;
            end else if (allocate_entry[i]) begin
                valid[i]          <= 1'b1;
                issued[i]         <= 1'b0;
                ended[i]          <= 1'b0;
                prefetch[i]       <= allocate_probe;
                aborted[i]        <= 1'b0;
                stale[i]          <= flush_start;
                keyed[i]          <= 1'b0;
                moved[i]          <= !result_keep;
                prior[i]          <= key_copy && !result_keep && (result_key_slot == key_copy_slot);
                halfword_valid[i] <= 16'd0;
                install_count[i]  <= 3'd0;
            end else if (release_entry[i]) begin
                valid[i] <= 1'b0;
            end else begin
                if (push_now[i]) begin
                    issued[i] <= 1'b1;
                    txn[i]    <= txn_count;
                end
                if (entry_in && entry_last && (receive_entry == i)) begin
                    ended[i] <= 1'b1;
                end
                if (convert && (match_entry == i)) begin
                    prefetch[i] <= 1'b0;
                end
                if (abort_now[i]) begin
                    aborted[i] <= 1'b1;
                end
                if (flush_start) begin
                    stale[i] <= 1'b1;
                end
                if (aes_start && (key_candidate == i)) begin
                    keyed[i] <= 1'b1;
                end
                if (moved_now[i]) begin
                    moved[i] <= 1'b1;
                end
                if (prior_now[i]) begin
                    prior[i] <= 1'b1;
                end
                if (data_take && (receive_entry == i)) begin
                    halfword_valid[i][halfword_index] <= 1'b1;
                end
                if (install_grant && (install_entry == i)) begin
                    install_count[i] <= install_count[i] + 3'd1;
                end else if ((install_count[i] >= INSTALL_LINGER) && (install_count[i] != INSTALL_RETIRED)) begin
                    install_count[i] <= install_count[i] + 3'd1;
                end
            end
        end

        // Line, key slot, critical word and victim way of the entry
        xip_clock_gate u_gate (
            .clk       (clk),
            .enable    (allocate_entry[i]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        logic [24:5] entry_line;
        logic [1:0]  entry_key_slot;
        logic [2:0]  entry_critical;
        logic [1:0]  entry_way;

        always_ff @(posedge entry_clk) begin
            entry_line     <= result_line;
            entry_key_slot <= result_key_slot;
            entry_critical <= allocate_probe ? 3'd0 : result_word;
            entry_way      <= victim_way;
        end

        assign line[i]     = entry_line;
        assign key_slot[i] = entry_key_slot;
        assign critical[i] = entry_critical;
        assign way[i]      = entry_way;
    end

    // A fill allocated into the free entry is the younger one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older <= 1'b0;
        end else if (allocate) begin
            older <= (valid[other] && !release_entry[other]) ? other : target;
        end else if (release_entry[older] && valid[!older]) begin
            older <= !older;
        end
    end

    // ------------------------------------------------------------------------
    // Prefetch probe
    // ------------------------------------------------------------------------

    // After a demand miss that needs the flash, or that takes over a
    // prefetch, the next line is probed unless it lies past the window.
    logic probe_trigger;
    logic probe_clk;

    assign probe_trigger = (allocate_demand || convert) && !result_last_line;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_valid <= 1'b0;
        end else if (phy_in_reset) begin
            probe_valid <= 1'b0;
        end else if (probe_trigger) begin
            probe_valid <= 1'b1;
        end else if (probe_grant) begin
            probe_valid <= 1'b0;
        end
    end

    xip_clock_gate u_probe_gate (
        .clk       (clk),
        .enable    (probe_trigger),
        .scan_en   (scan_en),
        .gated_clk (probe_clk)
    );

    always_ff @(posedge probe_clk) begin
        probe_line     <= result_line + 20'd1;
        probe_key_slot <= result_key_slot;
    end

endmodule

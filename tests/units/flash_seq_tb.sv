// ============================================================================
// flash_seq_tb.sv
// Unit testbench of the flash sequencer
// ============================================================================

`timescale 1ns/1ps

module flash_seq_tb;

    localparam real PHY_PERIOD = 20.0;

    typedef struct {
        int          edge_number;
        logic [17:0] entry;
    } record_t;

    typedef enum int {
        COMPLETE,
        ABORTED,
        START_ABORTED,
        TIMEOUT,
        DROPPED
    } outcome_t;

    logic        phy_clk = 1'b0;
    logic        phy_rst_n = 1'b0;
    logic        rst_n = 1'b0;
    logic        core_in_reset;
    logic        cmd_empty;
    logic [26:0] cmd_data;
    logic        cmd_pop;
    logic        data_push;
    logic [17:0] data_entry;
    logic        abort_toggle = 1'b0;
    logic [2:0]  abort_txn = '0;
    logic        phy_cs_n;
    logic [15:0] phy_tx_data;
    logic        phy_tx_oe;
    logic [15:0] phy_rx_data = '0;
    logic        phy_rx_valid = 1'b0;

    always #(PHY_PERIOD / 2.0) phy_clk = ~phy_clk;

    xip_reset_sync u_core_rst_status (
        .clk            (phy_clk),
        .rst_n          (phy_rst_n),
        .other_rst_n    (rst_n),
        .other_in_reset (core_in_reset)
    );

    xip_flash_seq dut (
        .phy_clk       (phy_clk),
        .phy_rst_n     (phy_rst_n),
        .scan_en       (1'b0),
        .core_in_reset (core_in_reset),
        .cmd_empty     (cmd_empty),
        .cmd_data      (cmd_data),
        .cmd_pop       (cmd_pop),
        .data_push     (data_push),
        .data_entry    (data_entry),
        .abort_toggle  (abort_toggle),
        .abort_txn     (abort_txn),
        .phy_cs_n      (phy_cs_n),
        .phy_tx_data   (phy_tx_data),
        .phy_tx_oe     (phy_tx_oe),
        .phy_rx_data   (phy_rx_data),
        .phy_rx_valid  (phy_rx_valid)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string text);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 40) begin
                $display("FAIL %s at %0t", text, $time);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Command queue, the read side of the command FIFO
    // ------------------------------------------------------------------------

    logic [26:0] commands [$];
    int          pops = 0;

    // Queue methods are not in the sensitivity of a continuous assignment, so
    // the head is copied out wherever the queue changes
    task automatic update_head();
        cmd_empty = (commands.size() == 0);
        cmd_data = (commands.size() == 0) ? 27'd0 : commands[0];
    endtask

    initial begin
        update_head();
    end

    // ------------------------------------------------------------------------
    // Edge counter, data entries and the PHY model
    // ------------------------------------------------------------------------

    int          edge_number = 0;
    record_t     pushes [$];
    record_t     delivered [$];
    int          return_delay = 0;
    int          drop_halfword = -1;
    bit          strays = 1'b1;
    int          low_cycles = 0;
    int          start_edge = 0;
    int          last_low_cycles = 0;
    int          transactions = 0;
    int          window_end = 0;
    logic [24:2] seen_address;
    logic [15:0] schedule [int];

    function automatic logic [15:0] halfword(input int transaction, input int index, input logic [24:2] address);
        return {7'(transaction), 4'(index), address[6:2]};
    endfunction

    initial begin
        bit popped;
        forever begin
            @(posedge phy_clk);
            edge_number++;

            // Entries and pops of this edge
            if (data_push) begin
                pushes.push_back('{edge_number, data_entry});
            end
            popped = cmd_pop;

            // Pins of the cycle this edge starts, and the queue after its pop
            #1;
            if (popped) begin
                void'(commands.pop_front());
                pops++;
                update_head();
            end
            if (!phy_cs_n) begin
                if (low_cycles == 0) begin
                    start_edge = edge_number;
                    transactions++;
                    window_end = edge_number + 33;
                end
                low_cycles++;
                case (low_cycles)
                    1: begin
                        check(phy_tx_oe && phy_tx_data == 16'hEE11, "cycle 1 drives the read command");
                    end
                    2: begin
                        check(phy_tx_oe && phy_tx_data[15:9] == 7'd0, "cycle 2 drives the upper address");
                        seen_address[24:16] = phy_tx_data[8:0];
                    end
                    3: begin
                        check(phy_tx_oe && phy_tx_data[1:0] == 2'd0, "cycle 3 drives the lower address");
                        seen_address[15:2] = phy_tx_data[15:2];
                    end
                    default: begin
                        check(!phy_tx_oe && phy_tx_data == 16'd0, $sformatf("cycle %0d drives nothing", low_cycles));
                    end
                endcase
                check(low_cycles <= 29, "phy_cs_n low for at most 29 cycles");
                if (low_cycles >= 14 && low_cycles <= 29 && (low_cycles - 14) != drop_halfword) begin
                    schedule[edge_number + 1 + return_delay] = halfword(transactions, low_cycles - 14, seen_address);
                end
            end else begin
                if (low_cycles > 0) begin
                    last_low_cycles = low_cycles;
                    if (low_cycles < 29) begin
                        window_end = edge_number - 1;
                    end
                end
                low_cycles = 0;
                check(!phy_tx_oe && phy_tx_data == 16'd0, "pins idle while phy_cs_n is high");
            end

            // Input for the next edge: a scheduled halfword, or a stray one outside the data window
            if (schedule.exists(edge_number + 1)) begin
                phy_rx_valid = 1'b1;
                phy_rx_data = schedule[edge_number + 1];
                delivered.push_back('{edge_number + 1, schedule[edge_number + 1]});
                schedule.delete(edge_number + 1);
            end else if (strays && ((transactions == 0) || (edge_number + 1 < start_edge + 14) || (edge_number + 1 > window_end))) begin
                phy_rx_valid = ($urandom_range(3) == 0);
                phy_rx_data = 16'($urandom);
            end else begin
                phy_rx_valid = 1'b0;
                phy_rx_data = 16'($urandom);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus helpers
    // ------------------------------------------------------------------------

    int next_number = 0;

    // Returns mid-cycle after the given edge, at once if that edge has passed
    task automatic wait_edge(input int number);
        while (edge_number < number) begin
            @(posedge phy_clk);
            #5;
        end
    endtask

    task automatic idle(input int edges);
        wait_edge(edge_number + edges);
    endtask

    function automatic logic [2:0] new_number();
        next_number = (next_number + 1) % 8;
        return 3'(next_number);
    endfunction

    function automatic logic [24:2] random_address();
        return 23'($urandom);
    endfunction

    task automatic push_command(input logic [2:0] number, input bit prefetch, input logic [24:2] address);
        commands.push_back({number, prefetch, address});
        update_head();
    endtask

    // The toggle crosses in two flops and is taken at the third edge after it flips
    task automatic send_abort(input logic [2:0] number);
        abort_txn = number;
        abort_toggle = ~abort_toggle;
    endtask

    task automatic wait_quiet();
        int last;
        last = edge_number;
        while ((edge_number - last) < 45) begin
            idle(1);
            if (!phy_cs_n || !cmd_empty) begin
                last = edge_number;
            end
        end
    endtask

    task automatic clear_logs();
        pushes.delete();
        delivered.delete();
    endtask

    // Entries of one transaction as the rules give them
    task automatic expected_entries(input outcome_t outcome, input int start, input int abort_edge, output record_t expected [$]);
        int limit;
        expected.delete();
        case (outcome)
            COMPLETE: begin
                limit = start + 34;
            end
            ABORTED, DROPPED: begin
                limit = abort_edge;
            end
            TIMEOUT: begin
                limit = start + 33;
            end
            default: begin
                limit = start;
            end
        endcase
        foreach (delivered[i]) begin
            if (delivered[i].edge_number >= start + 14 && delivered[i].edge_number < limit) begin
                expected.push_back('{delivered[i].edge_number, {1'b0, 1'b0, delivered[i].entry[15:0]}});
            end
        end
        case (outcome)
            COMPLETE: begin
                if (expected.size() > 0) begin
                    expected[expected.size() - 1].entry[17] = 1'b1;
                end
            end
            ABORTED: begin
                expected.push_back('{abort_edge + 7, 18'h30000});
            end
            START_ABORTED: begin
                expected.push_back('{start, 18'h30000});
            end
            TIMEOUT: begin
                expected.push_back('{start + 33, 18'h30000});
            end
            default: begin
            end
        endcase
    endtask

    // Compares the entries pushed from the given edge on with one transaction's
    task automatic check_entries(input string name, input outcome_t outcome, input int start, input int abort_edge, input int first_edge, input int last_edge);
        record_t expected [$];
        record_t actual [$];
        bit      same;
        expected_entries(outcome, start, abort_edge, expected);
        foreach (pushes[i]) begin
            if (pushes[i].edge_number >= first_edge && pushes[i].edge_number <= last_edge) begin
                actual.push_back(pushes[i]);
            end
        end
        same = (actual.size() == expected.size());
        for (int i = 0; same && i < actual.size(); i++) begin
            same = (actual[i].edge_number == expected[i].edge_number) && (actual[i].entry == expected[i].entry);
        end
        check(same, $sformatf("%s: entries as expected (got %0d, expected %0d)", name, actual.size(), expected.size()));
        if (!same) begin
            foreach (actual[i]) begin
                $display("  got      edge %0d entry %05h", actual[i].edge_number - start, actual[i].entry);
            end
            foreach (expected[i]) begin
                $display("  expected edge %0d entry %05h", expected[i].edge_number - start, expected[i].entry);
            end
        end
    endtask

    // One demand transaction that must complete with a correct address
    task automatic run_demand(input string name);
        logic [2:0]  number;
        logic [24:2] address;
        int          start;
        int          transactions_before;
        number = new_number();
        address = random_address();
        clear_logs();
        transactions_before = transactions;
        push_command(number, 1'b0, address);
        wait_quiet();
        check(transactions == transactions_before + 1, {name, ": one transaction"});
        check(seen_address == address, {name, ": address on the pins"});
        check(last_low_cycles == 29, $sformatf("%s: phy_cs_n low for %0d cycles", name, last_low_cycles));
        start = start_edge;
        check_entries(name, COMPLETE, start, 0, 0, edge_number);
    endtask

    // A prefetch whose abort takes effect at start + offset, where start is
    // the edge that lowers phy_cs_n. An offset of 0 or less lets the abort
    // arrive before the command does.
    task automatic run_abort(input string name, input int offset, input bit prefetch);
        logic [2:0]  number;
        logic [24:2] address;
        int          start;
        int          abort_edge;
        outcome_t    outcome;
        number = new_number();
        address = random_address();
        clear_logs();
        start = edge_number + 8;
        abort_edge = start + offset;
        fork
            begin
                wait_edge(start - 1);
                push_command(number, prefetch, address);
            end
            begin
                wait_edge(abort_edge - 4);
                send_abort(number);
            end
        join
        wait_quiet();
        if (!prefetch) begin
            outcome = COMPLETE;
        end else if (offset <= 0) begin
            outcome = START_ABORTED;
        end else if (abort_edge <= start + 29 + return_delay) begin
            outcome = ABORTED;
        end else begin
            outcome = COMPLETE;
        end
        if (outcome == START_ABORTED) begin
            check(transactions == 0 || start_edge < start, {name, ": phy_cs_n stays high"});
        end else begin
            check(start_edge == start, $sformatf("%s: phy_cs_n low at the edge after the command (%0d)", name, start_edge - start));
            if (outcome == COMPLETE || offset > 2) begin
                check(seen_address[24:16] == address[24:16], {name, ": upper address"});
            end
        end
        if (outcome == ABORTED) begin
            check(last_low_cycles == ((offset < 29) ? offset : 29), $sformatf("%s: phy_cs_n low for %0d cycles", name, last_low_cycles));
        end
        if (outcome == COMPLETE) begin
            check(last_low_cycles == 29, $sformatf("%s: phy_cs_n low for %0d cycles", name, last_low_cycles));
        end
        check_entries(name, outcome, start, abort_edge, 0, edge_number);
        run_demand({name, ", next demand"});
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    initial begin
        int          start;
        int          reset_edge;
        logic [2:0]  first;
        logic [2:0]  second;
        logic [24:2] address;
        int          seed;

        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        // Reset
        #(50);
        check(phy_cs_n && !phy_tx_oe && phy_tx_data == 16'd0, "pins idle in reset");
        @(posedge phy_clk);
        #1;
        phy_rst_n = 1'b1;
        rst_n = 1'b1;
        idle(5);

        for (int delay = 0; delay <= 4; delay += 4) begin
            return_delay = delay;

            // Plain transactions, back to back
            run_demand($sformatf("L=%0d demand", delay));
            clear_logs();
            push_command(new_number(), 1'b0, random_address());
            push_command(new_number(), 1'b1, random_address());
            wait_quiet();
            check(pushes.size() == 32 && pushes[15].entry[17] && pushes[31].entry[17], $sformatf("L=%0d two queued commands give 32 entries", delay));
            check(pushes[16].edge_number - pushes[15].edge_number >= 15, $sformatf("L=%0d next transaction waits for the last halfword", delay));

            // An abort in each phase of a transaction
            run_abort($sformatf("L=%0d abort before the command arrives", delay), -2, 1'b1);
            run_abort($sformatf("L=%0d abort with the command", delay), 0, 1'b1);
            run_abort($sformatf("L=%0d abort in the command cycle", delay), 1, 1'b1);
            run_abort($sformatf("L=%0d abort in the address cycles", delay), 2, 1'b1);
            run_abort($sformatf("L=%0d abort in the last address cycle", delay), 3, 1'b1);
            run_abort($sformatf("L=%0d abort in the dummy cycles", delay), 8, 1'b1);
            run_abort($sformatf("L=%0d abort at the first data cycle", delay), 14, 1'b1);
            run_abort($sformatf("L=%0d abort in the data cycles", delay), 21, 1'b1);
            run_abort($sformatf("L=%0d abort in the last data cycle", delay), 29, 1'b1);
            run_abort($sformatf("L=%0d abort at the last halfword", delay), 29 + delay, 1'b1);
            run_abort($sformatf("L=%0d abort after the transaction ended", delay), 30 + delay, 1'b1);
            run_abort($sformatf("L=%0d abort long after the end", delay), 50, 1'b1);
            run_abort($sformatf("L=%0d abort of a demand is ignored", delay), 10, 1'b0);

            // Abort for a prefetch queued behind a demand, sent while the demand runs
            clear_logs();
            first = new_number();
            second = new_number();
            start = edge_number + 8;
            wait_edge(start - 1);
            push_command(first, 1'b0, random_address());
            push_command(second, 1'b1, random_address());
            wait_edge(start + 10);
            send_abort(second);
            wait_quiet();
            check_entries($sformatf("L=%0d demand ahead of an aborted prefetch", delay), COMPLETE, start, 0, 0, start + 29 + delay);
            check_entries($sformatf("L=%0d queued prefetch aborted at its start", delay), START_ABORTED, start + 30 + delay, 0, start + 30 + delay, edge_number);
            check(transactions > 0 && start_edge == start, $sformatf("L=%0d aborted queued prefetch never lowers phy_cs_n", delay));

            // A pending abort is dropped when another number starts
            clear_logs();
            first = new_number();
            second = new_number();
            send_abort(second);
            idle(6);
            push_command(first, 1'b1, random_address());
            wait_quiet();
            start = start_edge;
            check_entries($sformatf("L=%0d other number completes", delay), COMPLETE, start, 0, 0, edge_number);
            run_abort_free(second, $sformatf("L=%0d dropped abort leaves its number alone", delay));
        end

        // Incomplete transactions end with a no-data entry at edge 34
        return_delay = 4;
        for (int mode = 0; mode < 3; mode++) begin
            string name;
            case (mode)
                0: begin
                    drop_halfword = 15;
                    name = "16th halfword missing";
                end
                1: begin
                    drop_halfword = 3;
                    name = "a middle halfword missing";
                end
                default: begin
                    drop_halfword = -1;
                    return_delay = 5;
                    name = "return delay beyond 4";
                end
            endcase
            clear_logs();
            push_command(new_number(), 1'b0, random_address());
            wait_quiet();
            check_entries(name, TIMEOUT, start_edge, 0, 0, edge_number);
            check(last_low_cycles == 29, {name, ": phy_cs_n low for 29 cycles"});
        end
        drop_halfword = -1;

        // Core reset in mid-transaction, at the minimum length, with a command queued
        for (int delay = 0; delay <= 4; delay += 4) begin
            return_delay = delay;
            for (int k = 0; k < 4; k++) begin
                int          offsets [4];
                int          pops_before;
                logic [2:0]  spare;
                string       name;
                offsets = '{3, 10, 22, 30};
                name = $sformatf("L=%0d core reset at edge %0d", delay, offsets[k]);

                // Leave the toggle high, so that the core's reset flips it
                if (!abort_toggle) begin
                    send_abort(new_number());
                    idle(6);
                end
                clear_logs();
                first = new_number();
                start = edge_number + 8;
                wait_edge(start - 1);
                push_command(first, 1'b1, random_address());

                // Status rises two edges after rst_n falls and ends the transaction at the next
                wait_edge(start + offsets[k] - 3);
                rst_n = 1'b0;
                reset_edge = edge_number;
                spare = new_number();
                abort_txn = spare;
                abort_toggle = 1'b0;
                push_command(new_number(), 1'b0, random_address());
                pops_before = pops;
                idle(3);
                check(phy_cs_n && !phy_tx_oe && phy_tx_data == 16'd0, {name, ": pins idle at the third edge"});
                check(start_edge == start && last_low_cycles == ((offsets[k] < 29) ? offsets[k] : 29), $sformatf("%s: transaction ended (low %0d cycles)", name, last_low_cycles));

                // Held for 5 phy_clk cycles, the specification's minimum
                wait_edge(reset_edge + 5);
                #(5.1);
                rst_n = 1'b1;
                idle(6);
                check(commands.size() == 0 && pops > pops_before, {name, ": queued command popped and dropped"});
                check(start_edge == start, {name, ": no transaction while the core is in reset"});
                if (start + offsets[k] > start + 29 + delay) begin
                    check_entries(name, COMPLETE, start, 0, start, edge_number);
                end else begin
                    check_entries(name, DROPPED, start, start + offsets[k], start, edge_number);
                end
                run_abort_free(spare, {name, ", no abort from the cleared toggle"});
                run_abort({name, ", next prefetch aborted"}, 12, 1'b1);
            end
        end

        // An abort that crosses together with the end of a core reset
        return_delay = 4;
        clear_logs();
        rst_n = 1'b0;
        abort_toggle = 1'b0;
        idle(8);
        first = new_number();
        rst_n = 1'b1;
        send_abort(first);
        reset_edge = edge_number;
        wait_edge(reset_edge + 2);
        push_command(first, 1'b1, random_address());
        wait_quiet();
        check(start_edge == reset_edge + 3, "prefetch starts as the core reset status falls");
        check_entries("abort crossing with the end of a core reset", ABORTED, reset_edge + 3, reset_edge + 4, 0, edge_number);

        // PHY reset in mid-transaction, with the core toggle left high
        clear_logs();
        return_delay = 4;
        address = random_address();
        push_command(new_number(), 1'b0, address);
        idle(2);
        wait_edge(start_edge + 20);
        first = new_number();
        abort_txn = first;
        abort_toggle = 1'b1;
        phy_rst_n = 1'b0;
        #1;
        check(phy_cs_n && !phy_tx_oe && phy_tx_data == 16'd0, "PHY reset: pins idle at once");
        #(70);
        @(posedge phy_clk);
        #1;
        phy_rst_n = 1'b1;
        clear_logs();
        idle(4);
        push_command(first, 1'b1, random_address());
        wait_quiet();
        check_entries("PHY reset: prefetch after it completes", COMPLETE, start_edge, 0, 0, edge_number);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // A prefetch of the given number with no abort sent
    task automatic run_abort_free(input logic [2:0] number, input string name);
        clear_logs();
        push_command(number, 1'b1, random_address());
        wait_quiet();
        check(last_low_cycles == 29, {name, ": phy_cs_n low for 29 cycles"});
        check_entries(name, COMPLETE, start_edge, 0, 0, edge_number);
    endtask

    // Watchdog
    initial begin
        #(2ms);
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $display("BENCH FAIL");
        $finish;
    end

endmodule

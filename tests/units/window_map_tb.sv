// ============================================================================
// window_map_tb.sv
// Unit testbench of the address window map
// ============================================================================

`timescale 1ns/1ps

module window_map_tb #(
    parameter int NUM_WINDOWS = 8
);

    logic [31:0]                  bus_addr = '0;
    logic [NUM_WINDOWS-1:0]       win_enable = '0;
    logic [NUM_WINDOWS-1:0][3:0]  win_size = '0;
    logic [NUM_WINDOWS-1:0][18:0] win_base = '0;
    logic [NUM_WINDOWS-1:0][11:0] win_offset = '0;
    logic [NUM_WINDOWS-1:0][1:0]  win_key = '0;
    logic                         hit;
    logic [24:0]                  flash_addr;
    logic [1:0]                   key_slot;
    logic                         last_line;

    xip_window_map #(
        .NUM_WINDOWS (NUM_WINDOWS)
    ) dut (
        .bus_addr   (bus_addr),
        .win_enable (win_enable),
        .win_size   (win_size),
        .win_base   (win_base),
        .win_offset (win_offset),
        .win_key    (win_key),
        .hit        (hit),
        .flash_addr (flash_addr),
        .key_slot   (key_slot),
        .last_line  (last_line)
    );

    int passed = 0;
    int failed = 0;
    int hits = 0;
    int last_lines = 0;
    int overlaps = 0;

    task automatic check(input bit condition, input string text);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) begin
                $display("FAIL %s", text);
            end
        end
    endtask

    // Windows as the specification defines them, lowest number first
    task automatic check_address(input logic [31:0] address);
        int          winner;
        int          matching;
        logic [31:0] size;
        logic [24:0] expected_flash;
        bit          expected_last;
        bus_addr = address;
        #1;
        winner = -1;
        matching = 0;
        for (int w = NUM_WINDOWS - 1; w >= 0; w--) begin
            size = 32'h2000 << win_size[w];
            if (win_enable[w] && ((address ^ {win_base[w], 13'd0}) & ~(size - 1)) == 0) begin
                winner = w;
                matching++;
            end
        end
        check(hit == (winner >= 0), $sformatf("hit for %08h", address));
        if (winner >= 0) begin
            size = 32'h2000 << win_size[winner];
            expected_flash = 25'({win_offset[winner], 13'd0} | (address & (size - 1)));
            expected_last = ((address & (size - 1)) >> 5) == ((size - 1) >> 5);
            check(flash_addr == expected_flash, $sformatf("flash address for %08h: %07h, expected %07h (window %0d)", address, flash_addr, expected_flash, winner));
            check(key_slot == win_key[winner], $sformatf("key slot for %08h (window %0d)", address, winner));
            check(last_line == expected_last, $sformatf("last line for %08h (window %0d)", address, winner));
            hits++;
            last_lines += int'(expected_last);
            overlaps += int'(matching > 1);
        end
    endtask

    // A well-formed window, sometimes placed over window 0
    task automatic random_window(input int w);
        int code;
        code = $urandom_range(12);
        win_size[w] = 4'(code);
        win_enable[w] = ($urandom_range(4) != 0);
        win_base[w] = 19'($urandom) & ~19'((1 << code) - 1);
        if ($urandom_range(2) == 0) begin
            win_base[w] = win_base[0] & ~19'((1 << code) - 1);
        end
        win_offset[w] = 12'($urandom) & ~12'((1 << code) - 1);
        win_key[w] = 2'($urandom);
    endtask

    // Addresses inside, at both ends of and just outside a window
    function automatic logic [31:0] near_window(input int w);
        logic [31:0] size;
        logic [31:0] base;
        size = 32'h2000 << win_size[w];
        base = {win_base[w], 13'd0};
        case ($urandom_range(5))
            0: begin
                return base;
            end
            1: begin
                return base + size - 32'd1 - 32'($urandom_range(31));
            end
            2: begin
                return base + size + 32'($urandom_range(63));
            end
            3: begin
                return base - 32'd1 - 32'($urandom_range(63));
            end
            default: begin
                return base + ($urandom & (size - 1));
            end
        endcase
    endfunction

    initial begin
        int seed;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        // Nothing matching with every window disabled
        for (int i = 0; i < 200; i++) begin
            check_address($urandom);
        end
        check(hits == 0, "no hit with every window disabled");

        // Every size code in every window, alone
        for (int w = 0; w < NUM_WINDOWS; w++) begin
            for (int code = 0; code <= 12; code++) begin
                win_enable = '0;
                random_window(w);
                win_size[w] = 4'(code);
                win_base[w] = 19'($urandom) & ~19'((1 << code) - 1);
                win_offset[w] = 12'($urandom) & ~12'((1 << code) - 1);
                win_enable[w] = 1'b1;
                for (int i = 0; i < 20; i++) begin
                    check_address(near_window(w));
                end
            end
        end

        // Overlapping windows: the lowest number wins
        for (int round = 0; round < 300; round++) begin
            for (int w = 0; w < NUM_WINDOWS; w++) begin
                random_window(w);
            end
            for (int i = 0; i < 40; i++) begin
                check_address(near_window($urandom_range(NUM_WINDOWS - 1)));
            end
            check_address($urandom);
        end

        check(hits > 1000 && last_lines > 50 && overlaps > 100, $sformatf("coverage: %0d hits, %0d last lines, %0d overlaps", hits, last_lines, overlaps));
        $display("NUM_WINDOWS %0d", NUM_WINDOWS);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule

// ============================================================================
// cfg_parser_tb.sv
// Unit testbench of the configuration packet parser
// ============================================================================

`timescale 1ns/1ps

module cfg_parser_tb;

    localparam real CLK_PERIOD  = 8.333;
    localparam int  NUM_WINDOWS = 8;
    localparam int  SWEEP_EDGES = 256;

    typedef enum int {
        ACCEPT,
        WINDOW_FIRST,
        WINDOW_SECOND,
        KEY_WAIT,
        SWEEP_RISE,
        SWEEP_FALL
    } phase_t;

    logic                         clk = 1'b0;
    logic                         rst_n = 1'b0;
    logic                         cfg_valid = 1'b0;
    logic [31:0]                  cfg_data = '0;
    logic                         cfg_ready;
    logic                         cfg_error;
    logic [NUM_WINDOWS-1:0]       win_enable;
    logic [NUM_WINDOWS-1:0][3:0]  win_size;
    logic [NUM_WINDOWS-1:0][18:0] win_base;
    logic [NUM_WINDOWS-1:0][11:0] win_offset;
    logic [NUM_WINDOWS-1:0][1:0]  win_key;
    logic [3:0][127:0]            slot_key;
    logic [3:0][63:0]             slot_nonce;
    logic                         aes_ready = 1'b1;
    logic                         prior_key_held = 1'b0;
    logic                         buffer_clear;
    logic                         flush_start;
    logic                         sweep_busy = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    xip_cfg_parser #(
        .NUM_WINDOWS (NUM_WINDOWS)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .cfg_valid    (cfg_valid),
        .cfg_data     (cfg_data),
        .cfg_ready    (cfg_ready),
        .cfg_error    (cfg_error),
        .win_enable   (win_enable),
        .win_size     (win_size),
        .win_base     (win_base),
        .win_offset   (win_offset),
        .win_key      (win_key),
        .slot_key     (slot_key),
        .slot_nonce   (slot_nonce),
        .aes_ready    (aes_ready),
        .key_copy     (),
        .key_copy_slot(),
        .key_pending  (),
        .pending_key  (),
        .pending_nonce(),
        .prior_key_held(prior_key_held),
        .buffer_clear (buffer_clear),
        .flush_start  (flush_start),
        .sweep_busy   (sweep_busy)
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
    // Tag sweep and AES engine models
    // ------------------------------------------------------------------------

    int sweep_count = 0;
    int sweep_delay = 0;
    int sweep_request = -1;
    int sweeps = 0;
    int aes_mode = 0;
    int aes_count = 0;

    // The sweep starts sweep_delay edges after the edge that takes flush_start
    initial begin
        forever begin
            @(posedge clk);
            if (!rst_n) begin
                sweep_count = SWEEP_EDGES;
                sweep_request = -1;
            end else begin
                if (sweep_count > 0) begin
                    sweep_count--;
                end
                if (flush_start) begin
                    sweep_request = sweep_delay;
                end
                if (sweep_request == 0) begin
                    sweep_count = SWEEP_EDGES;
                    sweeps++;
                end
                if (sweep_request >= 0) begin
                    sweep_request--;
                end
            end
            #1;
            sweep_busy = (sweep_count > 0);
        end
    end

    // Mode 0 always ready, 1 a line every 25 cycles, 2 held busy, 3 random
    initial begin
        forever begin
            @(posedge clk);
            #1;
            aes_count = (aes_count + 1) % 25;
            case (aes_mode)
                0: begin
                    aes_ready = 1'b1;
                end
                1: begin
                    aes_ready = (aes_count >= 22);
                end
                2: begin
                    aes_ready = 1'b0;
                end
                default: begin
                    aes_ready = ($urandom_range(7) == 0);
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------

    logic [NUM_WINDOWS-1:0]       model_enable;
    logic [NUM_WINDOWS-1:0][3:0]  model_size;
    logic [NUM_WINDOWS-1:0][18:0] model_base;
    logic [NUM_WINDOWS-1:0][11:0] model_offset;
    logic [NUM_WINDOWS-1:0][1:0]  model_key;
    logic [3:0][127:0]            model_slot_key;
    logic [3:0][63:0]             model_slot_nonce;

    phase_t      phase = SWEEP_RISE;
    int          edge_number = 0;
    bit          error_due [int];
    bit          clear_due [int];
    bit          flush_due [int];
    logic [31:0] packet [$];
    int          packet_length = -1;
    logic [31:0] staged [$];
    int          packets = 0;
    int          errors_expected = 0;
    int          errors_seen = 0;
    int          key_commits = 0;
    bit          write_pending = 1'b0;
    int          write_slot;
    logic [127:0] write_key;
    logic [63:0] write_nonce;
    int          taken_in_sweep = 0;
    int          ready_in_sweep = 0;
    bit          ready_expected = 1'b0;
    bit          last_sweep_busy = 1'b1;

    task automatic model_clear();
        model_enable = '0;
        model_size = '0;
        model_base = '0;
        model_offset = '0;
        model_key = '0;
        model_slot_key = '0;
        model_slot_nonce = '0;
    endtask

    // Rules of the packet format, in the order of the specification
    function automatic bit malformed(input logic [31:0] words [$]);
        logic [31:0] header;
        logic [3:0]  opcode;
        logic [3:0]  index;
        logic [7:0]  length;
        logic [3:0]  code;
        logic [18:0] below;
        header = words[0];
        opcode = header[31:28];
        index = header[27:24];
        length = header[23:16];
        if (header[15:0] != 16'd0) begin
            return 1'b1;
        end
        case (opcode)
            4'd1: begin
                if (length != 8'd2 || int'(index) >= NUM_WINDOWS) begin
                    return 1'b1;
                end
                code = words[1][3:0];
                if ((words[1] & ~32'hFFFF_E0BF) != 0 || (words[2] & ~32'h01FF_E000) != 0 || code > 4'd12) begin
                    return 1'b1;
                end
                below = 19'((1 << code) - 1);
                return ((words[1][31:13] & below) != 0) || ((words[2][24:13] & below[11:0]) != 0);
            end
            4'd2: begin
                return (length != 8'd6) || (index > 4'd3);
            end
            4'd3: begin
                return (length != 8'd0) || (index != 4'd0);
            end
            default: begin
                return 1'b1;
            end
        endcase
    endfunction

    // Every output is compared in every cycle; the model changes at the edge the rules give
    initial begin
        bit taken;
        bit pending_before;
        forever begin
            @(posedge clk);
            edge_number++;
            taken = cfg_valid && cfg_ready;
            pending_before = write_pending;

            if (!rst_n) begin
                check(!cfg_ready && !cfg_error && !buffer_clear && !flush_start, "outputs quiet in reset");
                model_clear();
                phase = SWEEP_RISE;
                packet.delete();
                packet_length = -1;
                error_due.delete();
                clear_due.delete();
                flush_due.delete();
                ready_expected = 1'b0;
                last_sweep_busy = 1'b1;
                write_pending = 1'b0;
                continue;
            end

            check(win_enable == model_enable && win_size == model_size && win_base == model_base && win_offset == model_offset && win_key == model_key, "window registers match the model");
            check(slot_key == model_slot_key && slot_nonce == model_slot_nonce, "key slots match the model");
            check(cfg_error == error_due.exists(edge_number), $sformatf("cfg_error %0b", cfg_error));
            check(buffer_clear == clear_due.exists(edge_number), $sformatf("buffer_clear %0b", buffer_clear));
            check(flush_start == flush_due.exists(edge_number), $sformatf("flush_start %0b", flush_start));
            check(cfg_ready == ready_expected, $sformatf("cfg_ready %0b in phase %s", cfg_ready, phase.name()));

            // A copied key reaches its slot once no fill keeps the old key
            // and the engine is idle
            if (write_pending && !prior_key_held && aes_ready) begin
                model_slot_key[write_slot] = write_key;
                model_slot_nonce[write_slot] = write_nonce;
                write_pending = 1'b0;
            end
            check(!(cfg_ready && sweep_busy), "cfg_ready low during a sweep");
            if (cfg_error) begin
                errors_seen++;
            end
            if (sweep_busy && cfg_valid) begin
                taken_in_sweep += int'(taken);
                ready_in_sweep += int'(cfg_ready);
            end

            // Words and packets
            if (taken) begin
                packet.push_back(cfg_data);
                if (packet_length < 0) begin
                    packet_length = int'(cfg_data[23:16]);
                end
                if (packet.size() == packet_length + 1) begin
                    packets++;
                    if (malformed(packet)) begin
                        error_due[edge_number + 1] = 1'b1;
                        errors_expected++;
                    end else begin
                        case (packet[0][31:28])
                            4'd1: begin
                                staged = packet;
                                phase = WINDOW_FIRST;
                            end
                            4'd2: begin
                                staged = packet;
                                phase = KEY_WAIT;
                            end
                            default: begin
                                flush_due[edge_number + 1] = 1'b1;
                                clear_due[edge_number + 1] = 1'b1;
                                phase = SWEEP_RISE;
                            end
                        endcase
                    end
                    packet.delete();
                    packet_length = -1;
                end
            end else begin
                case (phase)
                    WINDOW_FIRST: begin
                        model_enable[staged[0][27:24]] = staged[1][7];
                        model_size[staged[0][27:24]] = staged[1][3:0];
                        model_base[staged[0][27:24]] = staged[1][31:13];
                        model_offset[staged[0][27:24]] = staged[2][24:13];
                        model_key[staged[0][27:24]] = staged[1][5:4];
                        clear_due[edge_number + 1] = 1'b1;
                        phase = WINDOW_SECOND;
                    end
                    WINDOW_SECOND: begin
                        phase = ACCEPT;
                    end
                    KEY_WAIT: begin
                        if (aes_ready) begin
                            write_pending = 1'b1;
                            write_slot = staged[0][25:24];
                            write_key = {staged[1], staged[2], staged[3], staged[4]};
                            write_nonce = {staged[5], staged[6]};
                            flush_due[edge_number + 1] = 1'b1;
                            clear_due[edge_number + 1] = 1'b1;
                            key_commits++;
                            phase = SWEEP_RISE;
                        end
                    end
                    SWEEP_RISE: begin
                        if (sweep_busy) begin
                            phase = SWEEP_FALL;
                        end
                    end
                    SWEEP_FALL: begin
                        if (!sweep_busy) begin
                            phase = ACCEPT;
                        end
                    end
                    default: begin
                    end
                endcase
            end
            ready_expected = (phase == ACCEPT) && !sweep_busy && !pending_before;
            last_sweep_busy = sweep_busy;
        end
    end

    // ------------------------------------------------------------------------
    // Stream driver
    // ------------------------------------------------------------------------

    int gap_percent = 0;

    // Offers each word until it is taken, with random idle cycles between words
    task automatic send(input logic [31:0] words [$]);
        foreach (words[i]) begin
            while ($urandom_range(99) < gap_percent) begin
                cfg_valid = 1'b0;
                cfg_data = $urandom;
                @(posedge clk);
                #1;
            end
            cfg_valid = 1'b1;
            cfg_data = words[i];
            @(posedge clk);
            while (!cfg_ready) begin
                @(posedge clk);
            end
            #1;
        end
        cfg_valid = 1'b0;
        cfg_data = $urandom;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(posedge clk);
        end
        #1;
    endtask

    // Waits until the parser takes words again
    task automatic settle();
        int limit;
        limit = 0;
        while ((phase != ACCEPT || !ready_expected) && limit < 2000) begin
            idle(1);
            limit++;
        end
        check(limit < 2000, "parser settles");
    endtask

    function automatic logic [31:0] header(input int opcode, input int index, input int length, input int reserved);
        return {4'(opcode), 4'(index), 8'(length), 16'(reserved)};
    endfunction

    // A well-formed window of a random size, base and offset
    function automatic void window_words(input int index, input int code, input bit enable, input int key, output logic [31:0] words [$]);
        logic [18:0] base;
        logic [11:0] offset;
        base = 19'($urandom) & ~19'((1 << code) - 1);
        offset = 12'($urandom) & ~12'((1 << code) - 1);
        words = '{header(1, index, 2, 0), {base, 5'd0, enable, 1'b0, 2'(key), 4'(code)}, {7'd0, offset, 13'd0}};
    endfunction

    function automatic void key_words(input int slot, output logic [31:0] words [$]);
        words = '{header(2, slot, 6, 0), $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    endfunction

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] words [$];
        logic [31:0] stream [$];
        int          seed;
        int          sweeps_before;
        int          commits_before;

        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        model_clear();

        // Reset, with a flush offered from the first cycle after release
        idle(3);
        @(negedge clk);
        rst_n = 1'b1;
        sweeps_before = sweeps;
        send('{header(3, 0, 0, 0)});
        check(packets == 1 && edge_number > SWEEP_EDGES, "offered word taken after the sweep that follows reset");
        settle();
        check(sweeps == sweeps_before + 1, "flush after reset ran its sweep");

        // Every packet type
        for (int w = 0; w < NUM_WINDOWS; w++) begin
            window_words(w, (w * 5) % 13, w % 2 == 0, w % 4, words);
            send(words);
            settle();
        end
        window_words(3, 12, 1'b1, 2, words);
        send(words);
        settle();
        window_words(4, 0, 1'b1, 1, words);
        send(words);
        settle();
        for (int s = 0; s < 4; s++) begin
            key_words(s, words);
            send(words);
            settle();
        end
        sweeps_before = sweeps;
        send('{header(3, 0, 0, 0)});
        settle();
        check(sweeps == sweeps_before + 1, "flush ran one sweep");

        // Every malformed case; each is taken whole and changes nothing
        for (int i = 0; i < 4; i++) begin
            int opcodes [4];
            opcodes = '{0, 4, 7, 15};
            send('{header(opcodes[i], 0, 0, 0)});
            send('{header(opcodes[i], 1, 3, 0), 32'h1000_0000, 32'h2000_0000, 32'h3000_0000});
        end
        send('{header(1, 0, 1, 0), 32'h0000_0080});
        send('{header(1, 0, 3, 0), 32'h0000_0080, 32'h0, 32'h0});
        send('{header(1, 0, 0, 0)});
        send('{header(2, 0, 5, 0), 32'h1, 32'h2, 32'h3, 32'h4, 32'h5});
        send('{header(2, 0, 7, 0), 32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6, 32'h7});
        send('{header(3, 0, 1, 0), 32'h0});
        send('{header(3, 0, 255, 0), 32'h0});
        for (int i = 0; i < 254; i++) begin
            send('{32'h1020_0000});
        end
        send('{header(1, NUM_WINDOWS, 2, 0), 32'h0000_0080, 32'h0});
        send('{header(1, 15, 2, 0), 32'h0000_0080, 32'h0});
        send('{header(2, 4, 6, 0), 32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6});
        send('{header(3, 1, 0, 0)});
        send('{header(1, 0, 2, 1), 32'h0000_0080, 32'h0});
        send('{header(2, 0, 6, 16'h8000), 32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6});
        send('{header(3, 0, 0, 16'h0100)});
        send('{header(1, 0, 2, 0), 32'h0000_0040, 32'h0});
        send('{header(1, 0, 2, 0), 32'h0000_0100, 32'h0});
        send('{header(1, 0, 2, 0), 32'h0000_1000, 32'h0});
        send('{header(1, 0, 2, 0), 32'h0000_0080, 32'h0000_0001});
        send('{header(1, 0, 2, 0), 32'h0000_0080, 32'h0000_1000});
        send('{header(1, 0, 2, 0), 32'h0000_0080, 32'h0200_0000});
        send('{header(1, 0, 2, 0), 32'h0000_0080, 32'h8000_0000});
        send('{header(1, 0, 2, 0), 32'h0000_008D, 32'h0});
        send('{header(1, 0, 2, 0), 32'h0000_008F, 32'h0});
        send('{header(1, 0, 2, 0), 32'h0000_2083, 32'h0});
        send('{header(1, 0, 2, 0), 32'h0100_008C, 32'h0});
        send('{header(1, 0, 2, 0), 32'h0000_0081, 32'h0000_2000});
        send('{header(1, 0, 2, 0), 32'h0000_008C, 32'h0100_0000});
        idle(4);
        check(errors_seen == errors_expected && errors_expected == 35, $sformatf("every malformed packet flagged once (%0d of %0d)", errors_seen, errors_expected));

        // Back-to-back packets with the stream never idle
        stream.delete();
        for (int i = 0; i < 6; i++) begin
            window_words($urandom_range(NUM_WINDOWS - 1), $urandom_range(12), $urandom_range(1), $urandom_range(3), words);
            stream = {stream, words};
            stream = {stream, header(0, 0, 1, 0), 32'hFFFF_FFFF};
        end
        key_words(1, words);
        stream = {stream, words};
        window_words(2, 5, 1'b1, 3, words);
        stream = {stream, words};
        stream = {stream, header(3, 0, 0, 0)};
        window_words(2, 7, 1'b0, 0, words);
        stream = {stream, words};
        send(stream);
        settle();

        // Key commit waits for the AES engine
        for (int i = 0; i < 3; i++) begin
            int modes [3];
            int mode;
            modes = '{1, 3, 0};
            mode = modes[i];
            aes_mode = 2;
            commits_before = key_commits;
            key_words(mode, words);
            send(words);
            idle(40);
            check(key_commits == commits_before && slot_key == model_slot_key, $sformatf("mode %0d: no commit while the engine is busy", mode));
            aes_mode = mode;
            settle();
            check(key_commits == commits_before + 1, $sformatf("mode %0d: one commit", mode));
        end
        aes_mode = 0;

        // The slot write and the next packet wait while a fill keeps the
        // old key, past the end of the sweep
        prior_key_held = 1'b1;
        commits_before = key_commits;
        key_words(2, words);
        send(words);
        idle(400);
        check(key_commits == commits_before + 1 && !cfg_ready && write_pending, "slot write and cfg_ready wait for a fill that keeps the old key");
        prior_key_held = 1'b0;
        settle();
        check(!write_pending && slot_key == model_slot_key, "slot written once no fill keeps the old key");

        // A late-starting sweep, and random traffic with idle gaps
        for (int delay = 0; delay <= 2; delay++) begin
            sweep_delay = delay;
            gap_percent = 30;
            for (int i = 0; i < 12; i++) begin
                case ($urandom_range(3))
                    0: begin
                        key_words($urandom_range(3), words);
                    end
                    1: begin
                        words = '{header(3, 0, 0, 0)};
                    end
                    2: begin
                        words = '{header($urandom_range(15), $urandom_range(15), $urandom_range(7), ($urandom_range(3) == 0) ? 1 : 0), $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
                        words = words[0:int'(words[0][23:16])];
                    end
                    default: begin
                        window_words($urandom_range(NUM_WINDOWS - 1), $urandom_range(12), $urandom_range(1), $urandom_range(3), words);
                    end
                endcase
                aes_mode = $urandom_range(3);
                if (aes_mode == 2) begin
                    aes_mode = 1;
                end
                send(words);
            end
            settle();
        end
        gap_percent = 0;
        sweep_delay = 0;

        // Reset in the middle of a key write
        key_words(0, words);
        fork
            send(words);
            begin
                idle(3);
                rst_n = 1'b0;
            end
        join_any
        disable fork;
        cfg_valid = 1'b0;
        idle(3);
        check(win_enable == '0 && slot_key == '0 && slot_nonce == '0, "reset clears windows and keys");
        @(negedge clk);
        rst_n = 1'b1;
        settle();
        window_words(1, 2, 1'b1, 1, words);
        send(words);
        settle();

        check(taken_in_sweep == 0 && ready_in_sweep == 0, "no word taken during a sweep");
        check(packets > 90, $sformatf("%0d packets", packets));
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(2ms);
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $display("BENCH FAIL");
        $finish;
    end

endmodule

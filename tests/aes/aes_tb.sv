// ============================================================================
// aes_tb.sv
// Self-checking unit testbench of the AES engine
// ============================================================================

`timescale 1ns/1ps

module aes_tb;

    localparam int MAX_VECTORS = 64;
    localparam int LINE_EDGES = 21;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic         start = 1'b0;
    logic         clear = 1'b0;
    logic [127:0] key = '0;
    logic [63:0]  nonce = '0;
    logic [24:5]  line_addr = '0;
    logic         ready;
    logic         done;
    logic [255:0] keystream;

    xip_aes_ctr dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .start     (start),
        .clear     (clear),
        .key       (key),
        .nonce     (nonce),
        .line_addr (line_addr),
        .ready     (ready),
        .done      (done),
        .keystream (keystream)
    );

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Vectors and checks
    // ------------------------------------------------------------------------

    logic [127:0] vector_key [MAX_VECTORS];
    logic [63:0]  vector_nonce [MAX_VECTORS];
    logic [19:0]  vector_addr [MAX_VECTORS];
    logic [255:0] vector_stream [MAX_VECTORS];
    int           vector_count = 0;
    int           passed = 0;
    int           failed = 0;

    task automatic check(input logic condition, input string name);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s at %0t", name, $time);
        end
    endtask

    // File order is line byte 0 first, the port holds byte i at bits 8*i
    function automatic logic [255:0] byte_reverse(input logic [255:0] value);
        logic [255:0] result;
        for (int i = 0; i < 32; i++) begin
            result[8*i +: 8] = value[255-8*i -: 8];
        end
        return result;
    endfunction

    task automatic read_vectors(input string path);
        int           file;
        int           fields;
        string        text;
        logic [127:0] read_key;
        logic [63:0]  read_nonce;
        logic [19:0]  read_addr;
        logic [255:0] read_stream;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL cannot open %s", path);
            failed++;
            return;
        end
        while (!$feof(file)) begin
            text = "";
            void'($fgets(text, file));
            if (text.len() == 0 || text[0] == "#" || text[0] == "\n") begin
                continue;
            end
            fields = $sscanf(text, "%h %h %h %h", read_key, read_nonce, read_addr, read_stream);
            if (fields != 4 || vector_count == MAX_VECTORS) begin
                $display("FAIL unreadable vector line: %s", text);
                failed++;
                continue;
            end
            vector_key[vector_count] = read_key;
            vector_nonce[vector_count] = read_nonce;
            vector_addr[vector_count] = read_addr;
            vector_stream[vector_count] = byte_reverse(read_stream);
            vector_count++;
        end
        $fclose(file);
        check(vector_count >= 4, "vector file holds at least four vectors");
    endtask

    // ------------------------------------------------------------------------
    // Stimulus helpers
    // ------------------------------------------------------------------------

    // Inputs change half a cycle after the edge, outputs are sampled just after it
    task automatic next_edge();
        @(posedge clk);
        #1;
    endtask

    task automatic drive_vector(input int index);
        @(negedge clk);
        key = vector_key[index];
        nonce = vector_nonce[index];
        line_addr = vector_addr[index];
    endtask

    task automatic pulse_start();
        @(negedge clk);
        start = 1'b1;
        next_edge();
        @(negedge clk);
        start = 1'b0;
    endtask

    // Counts edges from the start edge to the edge that raises done
    task automatic wait_done(output int edges);
        edges = 0;
        while (!done && edges < 4 * LINE_EDGES) begin
            next_edge();
            edges++;
        end
    endtask

    task automatic run_line(input int index, input string name);
        int edges;
        drive_vector(index);
        check(ready, {name, ": ready before start"});
        pulse_start();
        check(!ready && !done, {name, ": busy after the start edge"});
        wait_done(edges);
        check(edges == LINE_EDGES, $sformatf("%s: done %0d edges after start", name, edges));
        check(keystream == vector_stream[index], $sformatf("%s: keystream of vector %0d", name, index));
        check(ready, {name, ": ready with done"});
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) next_edge();
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    initial begin
        string path;
        int    edges;
        logic  seen_done;
        logic  seen_busy;
        logic [255:0] held;

        if (!$value$plusargs("vectors=%s", path)) begin
            path = "tests/cases/aes_vectors.txt";
        end
        read_vectors(path);

        // Reset
        idle(3);
        check(ready === 1'b1 && done === 1'b0, "reset: ready high, done low");
        @(negedge clk);
        rst_n = 1'b1;
        idle(2);
        check(ready && !done, "after reset: idle");

        // Every vector with idle gaps
        for (int i = 0; i < vector_count; i++) begin
            run_line(i, $sformatf("line %0d", i));
            idle(2);
        end

        // Done and keystream held while inputs change
        run_line(1, "held");
        held = keystream;
        for (int cycle = 0; cycle < 30; cycle++) begin
            @(negedge clk);
            key = {$urandom, $urandom, $urandom, $urandom};
            nonce = {$urandom, $urandom};
            line_addr = 20'($urandom);
            next_edge();
            check(done && ready && keystream == held, "held: done and keystream stay");
        end

        // Back-to-back lines with start held high
        drive_vector(0);
        @(negedge clk);
        start = 1'b1;
        next_edge();
        for (int i = 0; i < vector_count; i++) begin
            wait_done(edges);
            check(edges == LINE_EDGES, $sformatf("back-to-back %0d: done %0d edges after start", i, edges));
            check(keystream == vector_stream[i], $sformatf("back-to-back %0d: keystream", i));
            drive_vector((i + 1) % vector_count);
            if (i == vector_count - 1) begin
                start = 1'b0;
            end
            next_edge();
            check(done == (i == vector_count - 1), $sformatf("back-to-back %0d: done for one cycle", i));
        end
        idle(2);

        // Start while busy is ignored
        drive_vector(2);
        @(negedge clk);
        start = 1'b1;
        next_edge();
        for (int cycle = 1; cycle <= LINE_EDGES; cycle++) begin
            next_edge();
            check(done == (cycle == LINE_EDGES), $sformatf("start while busy: done at edge %0d", cycle));
        end
        @(negedge clk);
        start = 1'b0;
        check(keystream == vector_stream[2], "start while busy: keystream");
        idle(LINE_EDGES + 3);
        check(done && ready && keystream == vector_stream[2], "start while busy: no second line");

        // Clear in each cycle of a line, then a clean line
        for (int cycle = 1; cycle <= LINE_EDGES; cycle++) begin
            drive_vector(3);
            pulse_start();
            repeat (cycle - 1) @(negedge clk);
            clear = 1'b1;
            start = (cycle % 2 == 0);
            next_edge();
            @(negedge clk);
            clear = 1'b0;
            start = 1'b0;
            check(ready && !done, $sformatf("clear at edge %0d: idle", cycle));
            seen_done = 1'b0;
            for (int wait_cycle = 0; wait_cycle < LINE_EDGES + 3; wait_cycle++) begin
                next_edge();
                seen_done = seen_done || done || !ready;
            end
            check(!seen_done, $sformatf("clear at edge %0d: line abandoned", cycle));
            run_line(4 + cycle % 3, $sformatf("after clear at edge %0d", cycle));
        end

        // Clear drops a held done
        @(negedge clk);
        clear = 1'b1;
        next_edge();
        @(negedge clk);
        clear = 1'b0;
        check(ready && !done, "clear while done: done dropped");

        // Clear wins over start while idle
        drive_vector(5);
        @(negedge clk);
        clear = 1'b1;
        start = 1'b1;
        next_edge();
        @(negedge clk);
        clear = 1'b0;
        start = 1'b0;
        seen_busy = 1'b0;
        for (int wait_cycle = 0; wait_cycle < LINE_EDGES + 3; wait_cycle++) begin
            next_edge();
            seen_busy = seen_busy || done || !ready;
        end
        check(!seen_busy, "clear with start: start not taken");

        // Reset in mid-line, then a clean line
        drive_vector(6);
        pulse_start();
        idle(7);
        #2;
        rst_n = 1'b0;
        #1;
        check(ready && !done, "reset in mid-line: idle at once");
        @(negedge clk);
        rst_n = 1'b1;
        idle(2);
        check(ready && !done, "after mid-line reset: idle");
        run_line(7, "after mid-line reset");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #1ms;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

// ============================================================================
// async_fifo_tb.sv
// Unit testbench of the asynchronous FIFOs
// ============================================================================

`timescale 1ns/1ps

// Drives and checks one FIFO. Written values are a running count, so every
// read must be the successor of the one before, except the first read after
// the read side was cleared or reset, which must be the first value written
// after the write side's own clear ended.
module async_fifo_agent #(
    parameter int    WIDTH = 18,
    parameter int    DEPTH = 8,
    parameter string NAME  = "fifo"
) (
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_clear,
    output logic             wr_en,
    output logic [WIDTH-1:0] wr_data,
    input  logic             wr_full,
    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             rd_clear,
    output logic             rd_en,
    input  logic [WIDTH-1:0] rd_data,
    input  logic             rd_empty
);

    int wr_rate = 0;
    int rd_rate = 0;
    int written = 0;
    int expect_next = 0;
    int clear_mark = 0;
    int reads = 0;
    int resyncs = 0;
    int full_seen = 0;
    int passed = 0;
    int failed = 0;
    bit resync = 1'b0;

    task automatic check(input bit condition, input string text);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 10) begin
                $display("FAIL %s: %s at %0t", NAME, text, $time);
            end
        end
    endtask

    // Write side
    initial begin
        wr_en = 1'b0;
        wr_data = '0;
        forever begin
            @(posedge wr_clk);
            check(!wr_clear || wr_full, "full while the write side is cleared");
            if (wr_rst_n && wr_en && !wr_full) begin
                written++;
            end
            if (wr_rst_n && wr_full && !wr_clear) begin
                full_seen++;
            end
            if (!wr_rst_n || wr_clear) begin
                clear_mark = written;
            end
            #0.2;
            wr_en = ($urandom_range(99) < wr_rate);
            wr_data = WIDTH'(written);
        end
    end

    // Read side
    initial begin
        rd_en = 1'b0;
        forever begin
            @(posedge rd_clk);
            if (!rd_rst_n || rd_clear) begin
                resync = 1'b1;
            end
            check(!rd_clear || rd_empty, "empty while the read side is cleared");
            if (rd_rst_n && rd_en && !rd_empty) begin
                if (resync) begin
                    check(rd_data == WIDTH'(clear_mark), $sformatf("first read after a clear is %0d, expected %0d", rd_data, WIDTH'(clear_mark)));
                    expect_next = clear_mark;
                    resync = 1'b0;
                    resyncs++;
                end else begin
                    check(rd_data == WIDTH'(expect_next), $sformatf("read %0d, expected %0d", rd_data, WIDTH'(expect_next)));
                end
                check(expect_next < written, "read of an entry that was never written");
                expect_next++;
                reads++;
            end
            #0.2;
            rd_en = ($urandom_range(99) < rd_rate);
        end
    end

endmodule

module async_fifo_tb;

    localparam real CLK_PERIOD  = 8.333;
    localparam real PHY_PERIOD  = 20.0;
    localparam int  CMD_DEPTH   = 4;
    localparam int  DATA_DEPTH  = 8;

    // Minimum reset lengths of the specification
    localparam real CORE_RESET_NS = 100.0;
    localparam real PHY_RESET_NS  = 66.664;

    logic clk = 1'b0;
    logic phy_clk = 1'b0;
    logic rst_n = 1'b0;
    logic phy_rst_n = 1'b0;
    logic phy_in_reset;
    logic core_in_reset;

    real core_reset_ns = CORE_RESET_NS;
    real phy_reset_ns = PHY_RESET_NS;
    real phy_phase;
    int  seed = 1;

    // ------------------------------------------------------------------------
    // Clocks and reset status
    // ------------------------------------------------------------------------

    initial begin
        forever begin
            #(CLK_PERIOD / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        phy_phase = real'($urandom_range(19999)) / 1000.0;
        #(phy_phase);
        forever begin
            #(PHY_PERIOD / 2.0);
            phy_clk = ~phy_clk;
        end
    end

    xip_reset_sync u_phy_rst_status (
        .clk            (clk),
        .rst_n          (rst_n),
        .other_rst_n    (phy_rst_n),
        .other_in_reset (phy_in_reset)
    );

    xip_reset_sync u_core_rst_status (
        .clk            (phy_clk),
        .rst_n          (phy_rst_n),
        .other_rst_n    (rst_n),
        .other_in_reset (core_in_reset)
    );

    // ------------------------------------------------------------------------
    // Command FIFO: core to PHY
    // ------------------------------------------------------------------------

    logic        cmd_wr_en;
    logic [25:0] cmd_wr_data;
    logic        cmd_wr_full;
    logic        cmd_rd_en;
    logic [25:0] cmd_rd_data;
    logic        cmd_rd_empty;

    xip_async_fifo #(
        .WIDTH       (26),
        .DEPTH_LOG2  (2),
        .SYNC_STAGES (3)
    ) u_cmd_fifo (
        .scan_en  (1'b0),
        .wr_clk   (clk),
        .wr_rst_n (rst_n),
        .wr_clear (phy_in_reset),
        .wr_en    (cmd_wr_en),
        .wr_data  (cmd_wr_data),
        .wr_full  (cmd_wr_full),
        .rd_clk   (phy_clk),
        .rd_rst_n (phy_rst_n),
        .rd_clear (core_in_reset),
        .rd_en    (cmd_rd_en),
        .rd_data  (cmd_rd_data),
        .rd_empty (cmd_rd_empty)
    );

    async_fifo_agent #(
        .WIDTH (26),
        .DEPTH (CMD_DEPTH),
        .NAME  ("command FIFO")
    ) u_cmd_agent (
        .wr_clk   (clk),
        .wr_rst_n (rst_n),
        .wr_clear (phy_in_reset),
        .wr_en    (cmd_wr_en),
        .wr_data  (cmd_wr_data),
        .wr_full  (cmd_wr_full),
        .rd_clk   (phy_clk),
        .rd_rst_n (phy_rst_n),
        .rd_clear (core_in_reset),
        .rd_en    (cmd_rd_en),
        .rd_data  (cmd_rd_data),
        .rd_empty (cmd_rd_empty)
    );

    // ------------------------------------------------------------------------
    // Data FIFO: PHY to core
    // ------------------------------------------------------------------------

    logic        data_wr_en;
    logic [17:0] data_wr_data;
    logic        data_wr_full;
    logic        data_rd_en;
    logic [17:0] data_rd_data;
    logic        data_rd_empty;

    xip_async_fifo #(
        .WIDTH       (18),
        .DEPTH_LOG2  (3),
        .SYNC_STAGES (3)
    ) u_data_fifo (
        .scan_en  (1'b0),
        .wr_clk   (phy_clk),
        .wr_rst_n (phy_rst_n),
        .wr_clear (core_in_reset),
        .wr_en    (data_wr_en),
        .wr_data  (data_wr_data),
        .wr_full  (data_wr_full),
        .rd_clk   (clk),
        .rd_rst_n (rst_n),
        .rd_clear (phy_in_reset),
        .rd_en    (data_rd_en),
        .rd_data  (data_rd_data),
        .rd_empty (data_rd_empty)
    );

    async_fifo_agent #(
        .WIDTH (18),
        .DEPTH (DATA_DEPTH),
        .NAME  ("data FIFO")
    ) u_data_agent (
        .wr_clk   (phy_clk),
        .wr_rst_n (phy_rst_n),
        .wr_clear (core_in_reset),
        .wr_en    (data_wr_en),
        .wr_data  (data_wr_data),
        .wr_full  (data_wr_full),
        .rd_clk   (clk),
        .rd_rst_n (rst_n),
        .rd_clear (phy_in_reset),
        .rd_en    (data_rd_en),
        .rd_data  (data_rd_data),
        .rd_empty (data_rd_empty)
    );

    // ------------------------------------------------------------------------
    // Checks and stimulus helpers
    // ------------------------------------------------------------------------

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string text);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s at %0t", text, $time);
        end
    endtask

    task automatic set_rates(input int cmd_wr, input int cmd_rd, input int data_wr, input int data_rd);
        u_cmd_agent.wr_rate = cmd_wr;
        u_cmd_agent.rd_rate = cmd_rd;
        u_data_agent.wr_rate = data_wr;
        u_data_agent.rd_rate = data_rd;
    endtask

    // Asserted at any time, released just after an edge of the reset's own clock
    task automatic core_reset(input real length);
        rst_n = 1'b0;
        #(length);
        @(posedge clk);
        #0.1;
        rst_n = 1'b1;
    endtask

    task automatic phy_reset(input real length);
        phy_rst_n = 1'b0;
        #(length);
        @(posedge phy_clk);
        #0.1;
        phy_rst_n = 1'b1;
    endtask

    // Stops the writers, lets the readers empty both FIFOs and checks that
    // nothing written since the last reset went missing
    task automatic drain(input string text);
        set_rates(0, 100, 0, 100);
        #(1000);
        check(u_cmd_agent.expect_next == u_cmd_agent.written, $sformatf("%s: command FIFO drained (%0d of %0d)", text, u_cmd_agent.expect_next, u_cmd_agent.written));
        check(u_data_agent.expect_next == u_data_agent.written, $sformatf("%s: data FIFO drained (%0d of %0d)", text, u_data_agent.expect_next, u_data_agent.written));
        check(cmd_rd_empty && data_rd_empty, {text, ": both FIFOs empty"});
        check(!cmd_wr_full && !data_wr_full, {text, ": neither FIFO full"});
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    initial begin
        void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
        void'($value$plusargs("phy_reset_ns=%f", phy_reset_ns));
        $display("seed %0d, phy_clk phase %0.3f ns, resets %0.3f and %0.3f ns", seed, phy_phase, core_reset_ns, phy_reset_ns);

        // Both resets together, then release
        #(200);
        @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        @(posedge phy_clk);
        #0.1;
        phy_rst_n = 1'b1;
        #(300);
        check(cmd_rd_empty && data_rd_empty, "empty after reset");
        check(!cmd_wr_full && !data_wr_full, "not full after reset");

        // Full: readers stopped, the writers must stop at exactly the depth
        set_rates(100, 0, 100, 0);
        #(1000);
        check(cmd_wr_full && data_wr_full, "both FIFOs full with the readers stopped");
        check(u_cmd_agent.written == CMD_DEPTH, $sformatf("command FIFO took %0d words", u_cmd_agent.written));
        check(u_data_agent.written == DATA_DEPTH, $sformatf("data FIFO took %0d words", u_data_agent.written));
        check(!cmd_rd_empty && !data_rd_empty, "not empty when full");
        drain("full then empty");

        // Ordinary traffic at several rates
        set_rates(100, 100, 100, 100);
        #(3000);
        set_rates(100, 30, 100, 30);
        #(3000);
        set_rates(30, 100, 30, 100);
        #(3000);
        set_rates(60, 60, 60, 60);
        #(3000);
        drain("ordinary traffic");
        check(u_cmd_agent.reads > 200 && u_data_agent.reads > 200, $sformatf("traffic moved (%0d and %0d reads)", u_cmd_agent.reads, u_data_agent.reads));
        check(u_cmd_agent.full_seen > 0 && u_data_agent.full_seen > 0, "full seen during traffic");

        // Each reset alone in mid-traffic, at the minimum length and a random phase
        for (int round = 0; round < 6; round++) begin
            set_rates(100, 70, 100, 70);
            #(500 + $urandom_range(4000) / 10.0);
            core_reset(core_reset_ns);
            #(800);
            drain($sformatf("core reset %0d", round));

            set_rates(70, 100, 70, 100);
            #(500 + $urandom_range(4000) / 10.0);
            phy_reset(phy_reset_ns);
            #(800);
            drain($sformatf("PHY reset %0d", round));
        end

        // Resets of both domains overlapping in mid-traffic
        set_rates(100, 100, 100, 100);
        #(700);
        fork
            core_reset(core_reset_ns);
            begin
                #(30 + $urandom_range(400) / 10.0);
                phy_reset(phy_reset_ns);
            end
        join
        #(800);
        drain("overlapping resets");

        check(u_cmd_agent.resyncs >= 12 && u_data_agent.resyncs >= 12, $sformatf("reads after every clear (%0d and %0d)", u_cmd_agent.resyncs, u_data_agent.resyncs));

        passed += u_cmd_agent.passed + u_data_agent.passed;
        failed += u_cmd_agent.failed + u_data_agent.failed;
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
        #(1ms);
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $display("BENCH FAIL");
        $finish;
    end

endmodule

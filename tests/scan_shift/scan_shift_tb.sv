// ============================================================================
// scan_shift_tb.sv
// Scan shift testbench for the stitched netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 9;
    localparam real PERIOD_NS = 40.0;

    logic       clk = 1'b0;
    logic       phy_clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       phy_rst_n = 1'b0;
    logic [8:0] scan_in = '0;
    logic [8:0] scan_out;

    always #(PERIOD_NS / 2) clk = ~clk;
    always #(PERIOD_NS / 2) phy_clk = ~phy_clk;

    // Functional inputs are held low, since shift never selects D.
    awasa_xip dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .ahbc_hsel    (1'b0),
        .ahbc_haddr   (32'd0),
        .ahbc_htrans  (2'd0),
        .ahbc_hwrite  (1'b0),
        .ahbc_hsize   (3'd0),
        .ahbc_hready  (1'b1),
        .ahbs_hsel    (1'b0),
        .ahbs_haddr   (32'd0),
        .ahbs_htrans  (2'd0),
        .ahbs_hwrite  (1'b0),
        .ahbs_hsize   (3'd0),
        .ahbs_hready  (1'b1),
        .cfg_valid    (1'b0),
        .cfg_data     (32'd0),
        .phy_clk      (phy_clk),
        .phy_rst_n    (phy_rst_n),
        .phy_rx_data  (16'd0),
        .phy_rx_valid (1'b0)
    );

    // ------------------------------------------------------------------------
    // Chain lengths from the chain report
    // ------------------------------------------------------------------------
    int length [CHAINS];
    int longest;

    task automatic read_report(output int found);
        string path;
        string line;
        int handle;
        int chain;
        int flops;
        bit [8*16-1:0] clock_name;
        found = 0;
        if (!$value$plusargs("report=%s", path)) begin
            $display("no chain report given (+report=)");
            return;
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("cannot open the chain report %s", path);
            return;
        end
        for (int k = 0; k < CHAINS; k++) length[k] = 0;
        while ($fgets(line, handle) > 0) begin
            if ($sscanf(line, "%d %s %d", chain, clock_name, flops) == 3) begin
                if (chain < 0 || chain >= CHAINS || length[chain] != 0 || flops <= 0) begin
                    $display("bad chain report line: %s", line);
                    found = -1;
                end else begin
                    length[chain] = flops;
                    if (found >= 0) found++;
                end
            end
        end
        $fclose(handle);
    endtask

    // ------------------------------------------------------------------------
    // Shift pattern
    // ------------------------------------------------------------------------
    // The chains are filled with 0011, shifted by one bit a chain, and then
    // with zeros behind a single one, placed at a different cycle in each
    // chain. The one catches any length error, and the offsets catch
    // chains that are crossed.
    function automatic bit pattern(int chain, int cycle);
        if (cycle < longest) return 1'(((cycle + chain) >> 1) & 1);
        return cycle - longest == 3 * chain + 1;
    endfunction

    int checked [CHAINS];
    int wrong [CHAINS];
    int first_wrong [CHAINS];

    initial begin
        int found;
        int cycles;
        int passed;
        int failed;

        read_report(found);
        if (found != CHAINS) begin
            $display("chain report: %0d of %0d chains read", found, CHAINS);
            $display("0 passed, %0d failed", CHAINS);
            $fatal(1, "no chain lengths");
        end
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            longest = length[k] > longest ? length[k] : longest;
            checked[k] = 0;
            wrong[k] = 0;
            first_wrong[k] = -1;
        end
        cycles = 2 * longest + 3 * CHAINS + 16;

        // Reset, then shift with both resets released
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        phy_rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Before each rising edge, scan_out holds the bit that went in
        // exactly a chain length earlier.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int k = 0; k < CHAINS; k++) begin
                if (cycle >= length[k]) begin
                    checked[k]++;
                    if (scan_out[k] !== pattern(k, cycle - length[k])) begin
                        if (wrong[k] == 0) first_wrong[k] = cycle;
                        wrong[k]++;
                    end
                end
                scan_in[k] = pattern(k, cycle);
            end
        end

        passed = 0;
        failed = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (wrong[k] == 0 && checked[k] > 0) begin
                passed++;
                $display("chain %0d: pass, length %0d, %0d bits checked", k, length[k], checked[k]);
            end else begin
                failed++;
                $display("chain %0d: FAIL, length %0d, %0d of %0d bits wrong, first at cycle %0d",
                         k, length[k], wrong[k], checked[k], first_wrong[k]);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "scan shift failed");
        $finish;
    end

endmodule

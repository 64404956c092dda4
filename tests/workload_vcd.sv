// ============================================================================
// workload_vcd.sv : activity of a testbench run on the netlist
// ============================================================================

`timescale 1ns/1ps

module workload_vcd;

    diver_mmu_tb bench ();

    // +vcd=FILE, written from +vcd_from_ns for +vcd_ns, then the run ends.
    // With +vcd_whole the file is written from +vcd_from_ns (0 unless given)
    // until the run ends by itself, and the run's own verdict stands.
    string vcd_file;
    real   from_ns;
    real   length_ns;
    bit    whole;

    initial begin
        if (!$value$plusargs("vcd=%s", vcd_file)) begin
            $error("no +vcd=FILE given");
            $finish;
        end
        whole = $test$plusargs("vcd_whole");
        if (!$value$plusargs("vcd_from_ns=%f", from_ns)) begin
            from_ns = whole ? 0.0 : 2000.0;
        end
        if (!$value$plusargs("vcd_ns=%f", length_ns)) begin
            length_ns = 2000.0;
        end
        #(from_ns);
        $dumpfile(vcd_file);
        $dumpvars(0, bench.dut);
        if (!whole) begin
            #(length_ns);
            $display("WORKLOAD_VCD %0.1f ns from %0.1f ns in %s", length_ns, from_ns, vcd_file);
            $finish;
        end
    end

    final begin
        if (whole) begin
            $display("WORKLOAD_VCD %0.1f ns from %0.1f ns in %s, the whole run", $realtime - from_ns, from_ns, vcd_file);
        end
    end

endmodule

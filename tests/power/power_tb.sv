// ---------------------------------------------------------------------------
// power_tb.sv : testbench run with activity dumped in a window
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module power_tb;

    ardara_tb bench ();

    string activity_file = "";
    real   from_ns       = 0.0;
    real   to_ns         = 0.0;

    // The dump opens at the start of the window and the run ends at its
    // close, because the simulator ignores $dumpoff. Every word up to there
    // has been checked by the testbench.
    initial begin
        if ($value$plusargs("activity=%s", activity_file)) begin
            if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns) || to_ns <= from_ns) begin
                $display("ACTIVITY FAIL: no window given");
                $finish;
            end
            #(from_ns);
            $dumpfile(activity_file);
            $dumpvars(0, bench.dut);
            $display("ACTIVITY from %0.1f ns", $realtime);
            #(to_ns - from_ns);
            $dumpflush;
            $display("ACTIVITY to %0.1f ns, %0d core cycles", $realtime, bench.core_cycles);
            $finish;
        end
    end

endmodule

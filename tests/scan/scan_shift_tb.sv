// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain sizes, stream length and snapshot count of this netlist
  `include "scan_shift_setup.svh"

  localparam real PERIOD = 40.0;
  localparam int RESET_CYCLES = 4;
  localparam int REPORT_LIMIT = 5;
  localparam int PROGRESS_CYCLES = 5000;

  // One clock for both domains, shift mode throughout
  logic clock = 1'b0;
  logic resets_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clock = !clock;

  `include "scan_shift_dut.svh"

  // Streams and predicted flip-flop states
  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] expected [CYCLES];
  logic snapshot_expected [SNAPSHOTS * FLOPS];
  logic [FLOPS-1:0] state;

  task automatic capture();
    `include "scan_shift_probes.svh"
  endtask

  int output_errors [CHAINS];
  int flop_errors [CHAINS];
  int total_errors;

  // Compare every flip-flop of every chain with the state that the chain order predicts
  task automatic check_snapshot(int snapshot);
    logic want;
    int index;
    capture();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        index = FIRST[chain] + position;
        want = snapshot_expected[snapshot * FLOPS + index];
        if (state[index] !== want) begin
          if (flop_errors[chain] < REPORT_LIMIT)
            $display("MISMATCH flop %0d chain %0d position %0d snapshot %0d: %b, expected %b",
                     index, chain, position, snapshot, state[index], want);
          flop_errors[chain]++;
        end
      end
    end
  endtask

  initial begin
    $readmemb(STIMULUS_FILE, stimulus);
    $readmemb(EXPECTED_FILE, expected);
    $readmemb(SNAPSHOT_FILE, snapshot_expected);
    $display("Scan shift: %0d chains, %0d flip-flops, %0d cycles, %0d snapshots",
             CHAINS, FLOPS, CYCLES, SNAPSHOTS);

    // Reset, then release on a falling edge
    repeat (RESET_CYCLES) @(negedge clock);
    resets_n = 1'b1;
    repeat (2) @(negedge clock);

    // Shift, driving on the falling edge and sampling half way to it
    scan_in = stimulus[0];
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clock);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expected[cycle][chain] !== 1'bx && scan_out[chain] !== expected[cycle][chain]) begin
          if (output_errors[chain] < REPORT_LIMIT)
            $display("MISMATCH scan_out chain %0d cycle %0d: %b, expected %b",
                     chain, cycle, scan_out[chain], expected[cycle][chain]);
          output_errors[chain]++;
        end
      end
      if ((cycle + 1) % SEGMENT == 0 && (cycle + 1) / SEGMENT <= SNAPSHOTS)
        check_snapshot((cycle + 1) / SEGMENT - 1);
      if ((cycle + 1) % PROGRESS_CYCLES == 0)
        $display("Scan shift: cycle %0d of %0d", cycle + 1, CYCLES);
      @(negedge clock);
      if (cycle + 1 < CYCLES)
        scan_in = stimulus[cycle + 1];
    end

    // Report by chain
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d: %0d output errors, %0d flip-flop errors",
               chain, LENGTH[chain], output_errors[chain], flop_errors[chain]);
      total_errors += output_errors[chain] + flop_errors[chain];
    end
    if (total_errors == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL");
      $error("%0d mismatches", total_errors);
    end
    $finish;
  end

endmodule

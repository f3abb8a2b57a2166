`timescale 1ns/10ps
module scan_shift_bench;

`include "scan_shift_setup.vh"

localparam integer FLUSH = LONGEST + MARGIN;
localparam integer PATTERN = LONGEST + MARGIN;
localparam integer CYCLES = FLUSH + 1 + PATTERN + LONGEST + MARGIN;
localparam real PERIOD = 10.0;                  // shift at 100 MHz
localparam real PHASE_STEP = 3.0;               // between the scan clocks

reg sent [0:CHAINS*CYCLES-1];
reg flushed [0:CHAINS-1];
integer arrival [0:CHAINS-1];
integer compared [0:CHAINS-1];
integer mismatches [0:CHAINS-1];
integer unknown [0:CHAINS-1];
reg [31:0] pattern [0:CHAINS-1];
integer finished = 0;
integer chain;

initial begin
  for (chain = 0; chain < CHAINS; chain = chain + 1) begin
    arrival[chain] = -1;
    compared[chain] = 0;
    mismatches[chain] = 0;
    unknown[chain] = 0;
    pattern[chain] = 32'h2545_f491 ^ (chain * 32'h9e37_79b9);
  end
end

// SHIFT
// Each chain takes zeros until it is flushed, then a single one as the marker, then a
// pseudo-random pattern. Inputs change 3 ns and outputs are sampled 1 ns before the rising
// edge of the chain's own clock.
genvar domain;
generate
  for (domain = 0; domain < CLOCKS; domain = domain + 1) begin : shift
    integer cycle;
    integer index;
    integer source;
    reg value;

    initial begin
      #(PHASE_STEP * domain + PERIOD / 2);
      forever begin
        clock[domain] = 1'b1;
        #(PERIOD / 2);
        clock[domain] = 1'b0;
        #(PERIOD / 2);
      end
    end

    initial begin
      #(PHASE_STEP * domain);
      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        #(PERIOD / 2 - 3.0);
        for (index = 0; index < CHAINS; index = index + 1) begin
          if (chain_clock(index) == domain) begin
            if (cycle < FLUSH) begin
              value = 1'b0;
            end else if (cycle == FLUSH) begin
              value = 1'b1;
            end else if (cycle <= FLUSH + PATTERN) begin
              value = pattern[index][31];
              pattern[index] = {pattern[index][30:0], pattern[index][31] ^ pattern[index][21] ^ pattern[index][1] ^ pattern[index][0]};
            end else begin
              value = 1'b0;
            end
            sent[index * CYCLES + cycle] = value;
            scan_in_bits[index] = value;
          end
        end

        #2.0;
        for (index = 0; index < CHAINS; index = index + 1) begin
          if (chain_clock(index) == domain) begin
            value = scan_out_bits[index];
            if (cycle == FLUSH - 1) begin
              flushed[index] = value;
              if (value !== 1'b0 && value !== 1'b1) begin
                unknown[index] = unknown[index] + 1;
              end
            end else if (cycle >= FLUSH) begin
              if (value !== 1'b0 && value !== 1'b1) begin
                unknown[index] = unknown[index] + 1;
              end else if (arrival[index] < 0) begin
                if ((flushed[index] === 1'b0 || flushed[index] === 1'b1) && value !== flushed[index]) begin
                  arrival[index] = cycle - FLUSH;
                end
              end else begin
                source = cycle - arrival[index];
                if (value !== (sent[index * CYCLES + source] ^ flushed[index])) begin
                  mismatches[index] = mismatches[index] + 1;
                end
                if (source > FLUSH && source <= FLUSH + PATTERN) begin
                  compared[index] = compared[index] + 1;
                end
              end
            end
          end
        end
        #(PERIOD / 2 + 1.0);
      end
      finished = finished + 1;
    end
  end
endgenerate

// RESULTS
// The marker's first arrival gives the length, and the flushed zeros the polarity.
initial begin
  wait (finished == CLOCKS);
  for (chain = 0; chain < CHAINS; chain = chain + 1) begin
    $display("CHAIN %0d clock %0d length %0d inverting %b pattern_bits %0d mismatches %0d unknown %0d",
             chain, chain_clock(chain), arrival[chain], flushed[chain], compared[chain], mismatches[chain],
             unknown[chain]);
  end
  $display("SHIFT DONE pattern %0d", PATTERN);
  $finish;
end

initial begin
  #(PERIOD * (CYCLES + 10) + PHASE_STEP * CLOCKS);
  $display("FAIL watchdog: the shift did not end");
  $finish;
end

endmodule

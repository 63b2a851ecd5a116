`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS = 4,
  parameter int PARTITION_CHAINS = 0,
  parameter int PATTERN = 512
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // random pattern per chain, and what each output showed
  bit   inputs [CHAINS][$];
  logic outputs [CHAINS][$];
  int   length [CHAINS];
  int   cycle_limit;
  int   scan_flops;
  int   partition_flops;
  int   sum;
  int   known;
  int   errors;
  logic expected;

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("cycle_limit=%d", cycle_limit)) begin
      $fatal(1, "scan: no +cycle_limit");
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "scan: no +scan_flops");
    end
    if (PARTITION_CHAINS > 0 && !$value$plusargs("partition_flops=%d", partition_flops)) begin
      $fatal(1, "scan: no +partition_flops");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end

    // Shift from the unknown power-up state. The output of a chain of n
    // flops is unknown until edge n - 1 has passed, and then shows the input
    // of n - 1 edges before, inverted once by every flop.
    for (int cycle = 0; cycle < cycle_limit; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        inputs[chain].push_back(1'($urandom));
        scan_in[chain] = inputs[chain][cycle];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      known = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        outputs[chain].push_back(scan_out[chain]);
        if (length[chain] < 0 && !$isunknown(scan_out[chain])) begin
          length[chain] = cycle + 1;
        end
        if (length[chain] >= 0 && cycle - length[chain] >= PATTERN) begin
          known++;
        end
      end
      if (known == CHAINS) begin
        break;
      end
    end

    // compare each output with its input, a chain length earlier
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0 || outputs[chain].size() - length[chain] < PATTERN) begin
        $error("scan: chain %0d showed no pattern in %0d cycles", chain, cycle_limit);
        errors++;
        continue;
      end
      for (int cycle = length[chain] - 1; cycle < outputs[chain].size(); cycle++) begin
        expected = inputs[chain][cycle - length[chain] + 1] ^ length[chain][0];
        if (outputs[chain][cycle] !== expected) begin
          $error("scan: chain %0d, cycle %0d: output %b, expected %b", chain, cycle,
                 outputs[chain][cycle], expected);
          errors++;
          break;
        end
      end
      $display("scan: chain %0d length %0d", chain, length[chain]);
    end

    // every scan flop on exactly one chain: the level's own, and four to a partition
    sum = 0;
    for (int chain = PARTITION_CHAINS; chain < CHAINS; chain++) begin
      sum += length[chain];
    end
    if (sum != scan_flops) begin
      $error("scan: chains %0d to %0d hold %0d flops, the netlist %0d", PARTITION_CHAINS, CHAINS - 1, sum, scan_flops);
      errors++;
    end
    for (int first = 0; first < PARTITION_CHAINS; first += 4) begin
      sum = length[first] + length[first + 1] + length[first + 2] + length[first + 3];
      if (sum != partition_flops) begin
        $error("scan: chains %0d to %0d hold %0d flops, the partition %0d", first, first + 3, sum, partition_flops);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("scan: %0d chains pass", CHAINS);
    end
    $finish;
  end

endmodule

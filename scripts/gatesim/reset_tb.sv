`timescale 1ns/100fs

module reset_tb;
  import reset_setup::*;

  logic clocks [CLOCKS];
  logic running = 1'b0;
  logic reset_n = 1'b1;
  wire sample_clock;
  wire [CONTROL-1:0] control;
  wire [DATA-1:0] data;
  wire [DATA-1:0] due;

  reset_dut dut (.clocks, .reset_n, .sample_clock, .control, .data, .due);

  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_clock
    initial begin
      clocks[clock] = 1'b0;
      wait (running);
      forever begin
        #(PERIOD[clock] / 2) clocks[clock] = 1'b1;
        #(PERIOD[clock] / 2) clocks[clock] = 1'b0;
      end
    end
  end

  int control_failures;
  int data_failures;
  bit control_reported [CONTROL];
  bit data_reported [DATA];
  bit idle_unknown [DATA];
  int toggles [CONTROL];

  initial begin
    int unknown_at_start;
    logic [CONTROL-1:0] previous;

    // every flop and SRAM output starts unknown, so some control output must be
    // unknown before the reset is applied, or the run proves nothing
    #0.1;
    unknown_at_start = 0;
    for (int index = 0; index < CONTROL; index++) begin
      unknown_at_start += $isunknown(control[index]);
    end
    $display("reset check: %0d of %0d control bits unknown before reset", unknown_at_start, CONTROL);
    if (unknown_at_start == 0) begin
      $error("no control output is unknown before reset");
    end

    reset_n = 1'b0;
    running = 1'b1;
    #(HOLD);
    reset_n = 1'b1;
    $display("reset check: released at %0.3f ns", $realtime);

    previous = control;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge sample_clock);
      for (int index = 0; index < CONTROL; index++) begin
        if ($isunknown(control[index])) begin
          control_failures++;
          if (!control_reported[index]) begin
            control_reported[index] = 1'b1;
            $display("reset unknown: %s in cycle %0d after release", CONTROL_NAMES[index], cycle);
          end
        end else if (!$isunknown(previous[index]) && control[index] !== previous[index]) begin
          toggles[index]++;
        end
      end
      previous = control;
      for (int index = 0; index < DATA; index++) begin
        if ($isunknown(data[index])) begin
          if (due[index] === 1'b1) begin
            data_failures++;
            if (!data_reported[index]) begin
              data_reported[index] = 1'b1;
              $display("reset unknown: %s while due in cycle %0d after release", DATA_NAMES[index], cycle);
            end
          end else begin
            idle_unknown[index] = 1'b1;
          end
        end
      end
    end

    for (int index = 0; index < CONTROL; index++) begin
      if (toggles[index] != 0) begin
        $display("reset toggles: %s %0d", CONTROL_NAMES[index], toggles[index]);
      end
    end
    for (int index = 0; index < DATA; index++) begin
      if (idle_unknown[index]) begin
        $display("reset idle unknown: %s", DATA_NAMES[index]);
      end
    end
    if (control_failures != 0 || data_failures != 0) begin
      $error("reset check: %0d unknown control samples and %0d unknown due data samples in %0d cycles",
             control_failures, data_failures, CHECK_CYCLES);
    end else begin
      $display("reset check: passed, %0d control bits known in each of %0d cycles after release",
               CONTROL, CHECK_CYCLES);
    end
    $finish;
  end
endmodule

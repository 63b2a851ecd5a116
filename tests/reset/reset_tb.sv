`timescale 1ns/1ps

module reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 64;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STEP_LEN = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] STEPS = 12'h00C;
  localparam logic [11:0] BEATS = 12'h010;
  localparam logic [11:0] ERRORS = 12'h014;
  localparam logic [11:0] CONTROL = 12'h018;

  // every input starts unknown; data inputs stay so
  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n;
  logic         ahb_hresetn;
  logic         fill_valid;
  logic         fill_last;
  logic [511:0] fill_data;
  logic         fill_credit;
  logic         query_valid;
  logic         query_last;
  logic [255:0] query_data;
  logic         query_ready;
  logic         result_valid;
  logic         result_last;
  logic [255:0] result_data;
  logic         result_ready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  berwick_attn dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .fill_valid    (fill_valid),
    .fill_last     (fill_last),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit),
    .query_valid   (query_valid),
    .query_last    (query_last),
    .query_data    (query_data),
    .query_ready   (query_ready),
    .result_valid  (result_valid),
    .result_last   (result_last),
    .result_data   (result_data),
    .result_ready  (result_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    forever #0.37035 core_clk = ~core_clk;
  end

  initial begin
    #0.313;
    forever #1.0 hclk = ~hclk;
  end

  // control outputs, sampled mid-cycle once the reset has acted
  bit core_acted;
  bit bus_acted;
  int checks;

  always @(negedge core_clk) begin
    if (core_acted) begin
      checks++;
      if ($isunknown({fill_credit, query_ready, result_valid, result_last})) begin
        $error("reset: at %t fill_credit %b query_ready %b result_valid %b result_last %b",
               $realtime, fill_credit, query_ready, result_valid, result_last);
      end
    end
  end

  // the park disable bit as the park controller sees it, through its synchronizer
  always @(negedge core_clk) begin
    if (core_acted && bus_acted) begin
      checks++;
      if ($isunknown(dut.u_park_controller.hold_open)) begin
        $error("reset: at %t synchronized park disable %b", $realtime, dut.u_park_controller.hold_open);
      end
    end
  end

  always @(negedge hclk) begin
    if (bus_acted) begin
      checks++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        $error("reset: at %t ahb_hreadyout %b ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // no transfer while the core is in reset, from the moment of assertion
  always @(negedge core_rst_n) begin
    #0.001;
    check_closed();
  end

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      check_closed();
    end
  end

  task automatic check_closed();
    checks++;
    if (fill_credit !== 1'b0 || query_ready !== 1'b0 || result_valid !== 1'b0) begin
      $error("reset: at %t in core reset, fill_credit %b query_ready %b result_valid %b",
             $realtime, fill_credit, query_ready, result_valid);
    end
  endtask

  task automatic check_idle();
    checks++;
    if (fill_credit !== 1'b0 || query_ready !== 1'b1 || result_valid !== 1'b0 || result_last !== 1'b0
        || ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      $error("reset: at %t idle outputs fill_credit %b query_ready %b result_valid %b result_last %b ahb_hreadyout %b ahb_hresp %b",
             $realtime, fill_credit, query_ready, result_valid, result_last, ahb_hreadyout, ahb_hresp);
    end
  endtask

  // one read; the address phase starts on the next hclk edge
  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 3'bx;
    @(negedge hclk);
    checks++;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      $error("reset: read of 0x%03h: ahb_hreadyout %b ahb_hresp %b", address, ahb_hreadyout, ahb_hresp);
    end
    data = ahb_hrdata;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 3'bx;
    ahb_hwdata = data;
    @(negedge hclk);
    checks++;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      $error("reset: write of 0x%03h: ahb_hreadyout %b ahb_hresp %b", address, ahb_hreadyout, ahb_hresp);
    end
    @(posedge hclk);
    #0.1;
    ahb_hwdata = 'x;
  endtask

  task automatic disable_expect(input logic expected);
    checks++;
    if (dut.u_park_controller.hold_open !== expected) begin
      $error("reset: at %t synchronized park disable %b, expected %b", $realtime, dut.u_park_controller.hold_open, expected);
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    bus_read(address, data);
    checks++;
    if ($isunknown(data) || (data & mask) !== (expected & mask)) begin
      $error("reset: register 0x%03h reads %h, expected %h under mask %h", address, data, expected, mask);
    end
  endtask

  task automatic read_registers();
    read_expect(ID, 32'h4257_4131, '1);
    read_expect(STEP_LEN, 32'd0, '1);
    read_expect(STATUS, 32'd0, 32'hFFFF_FFF1);
    read_expect(STEPS, 32'd0, '1);
    read_expect(BEATS, 32'd0, '1);
    read_expect(ERRORS, 32'd0, '1);
    read_expect(CONTROL, 32'd0, '1);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // both sides of every link enter reset together
    #3.0;
    core_rst_n = 1'b0;
    fill_valid = 1'b0;
    query_valid = 1'b0;
    result_ready = 1'b1;
    @(posedge hclk);
    #0.1;
    ahb_hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    repeat (RESET_CYCLES) @(posedge hclk);
    #0.1;
    core_acted = 1'b1;
    bus_acted = 1'b1;

    // release: the bus reset on an hclk edge, the core reset at any time
    ahb_hresetn = 1'b1;
    #0.2;
    core_rst_n = 1'b1;
    read_registers();
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    read_expect(STATUS, 32'd0, 32'hFFFF_FFF7);
    @(negedge core_clk);
    check_idle();

    @(negedge core_clk);
    disable_expect(1'b0);

    // each reset alone, the core's with park disable set, which it keeps
    bus_write(CONTROL, 32'h1);
    read_expect(CONTROL, 32'h1, '1);
    #0.1;
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    read_expect(CONTROL, 32'h1, '1);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    check_idle();
    disable_expect(1'b1);

    @(posedge hclk);
    #0.1;
    ahb_hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    #0.1;
    ahb_hresetn = 1'b1;
    read_registers();
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    check_idle();
    disable_expect(1'b0);

    $display("reset: %0d checks", checks);
    $finish;
  end

endmodule

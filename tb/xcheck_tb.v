// Four-state run: no control output is unknown after reset, and gated registers reset.
`timescale 1ns/1ps
module xcheck_tb;

  reg clk;
  reg cfg_clk;
  reg rst_n;
  reg cfg_rst_n;
  reg [95:0] adc_sample;
  reg [31:0] cfg_in_data;
  reg cfg_in_valid;
  reg cfg_out_ready;
  reg scan_en;
  reg [12:0] scan_in;
  wire [23:0] dec_symbol;
  wire dec_valid;
  wire [15:0] dec_err_power;
  wire cfg_in_ready;
  wire [31:0] cfg_out_data;
  wire cfg_out_valid;
  wire [12:0] scan_out;

  integer failures;
  integer index;
  reg [31:0] response;
  reg [31:0] read_data;

  rxeq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_sample(adc_sample),
    .dec_symbol(dec_symbol),
    .dec_valid(dec_valid),
    .dec_err_power(dec_err_power),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever begin
      #0.556 clk = 1'b1;
      #0.555 clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #0.6;
    forever begin
      #1.25 cfg_clk = 1'b1;
      #1.25 cfg_clk = 1'b0;
    end
  end

  // PACKETS
  function [31:0] header;
    input [1:0] opcode;
    input [5:0] tag;
    input [11:0] address;
    reg [31:0] word;
    begin
      word = {8'hC3, opcode, tag, 1'b0, 3'b000, address};
      word[15] = ^word;
      header = word;
    end
  endfunction

  task send_word;
    input [31:0] word;
    begin
      @(negedge cfg_clk);
      cfg_in_data = word;
      cfg_in_valid = 1'b1;
      @(posedge cfg_clk);
      while (cfg_in_ready !== 1'b1) begin
        @(posedge cfg_clk);
      end
      #0.1;
      cfg_in_valid = 1'b0;
    end
  endtask

  task take_word;
    output [31:0] word;
    integer wait_cycles;
    begin
      wait_cycles = 0;
      @(posedge cfg_clk);
      while (cfg_out_valid !== 1'b1 && wait_cycles < 200) begin
        @(posedge cfg_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (cfg_out_valid !== 1'b1) begin
        $display("XCHECK FAIL no response");
        failures = failures + 1;
      end
      word = cfg_out_data;
    end
  endtask

  task write_register;
    input [11:0] address;
    input [31:0] data;
    begin
      send_word(header(2'd1, 6'd1, address));
      send_word(data);
      take_word(response);
      if (response[14:12] !== 3'd0) begin
        $display("XCHECK FAIL write 0x%03h status %b", address, response[14:12]);
        failures = failures + 1;
      end
    end
  endtask

  task read_register;
    input [11:0] address;
    input [31:0] expected;
    input exact;
    begin
      send_word(header(2'd2, 6'd2, address));
      take_word(response);
      if (response[14:12] !== 3'd0) begin
        $display("XCHECK FAIL read 0x%03h status %b", address, response[14:12]);
        failures = failures + 1;
      end
      take_word(read_data);
      if (^read_data === 1'bx || (exact && read_data !== expected)) begin
        $display("XCHECK FAIL read 0x%03h gave %h, reset value %h", address, read_data, expected);
        failures = failures + 1;
      end
    end
  endtask

  task check_known;
    input [255:0] when;
    begin
      if (^{dec_valid, cfg_in_ready, cfg_out_valid} === 1'bx) begin
        $display("XCHECK FAIL %0s: dec_valid=%b cfg_in_ready=%b cfg_out_valid=%b", when, dec_valid, cfg_in_ready, cfg_out_valid);
        failures = failures + 1;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    failures = 0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    adc_sample = 96'd0;
    cfg_in_data = 32'd0;
    cfg_in_valid = 1'b0;
    cfg_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 13'd0;

    repeat (20) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    check_known("after power-up reset");
    if (dec_valid !== 1'b1) begin
      $display("XCHECK FAIL dec_valid is %b 40 cycles after reset", dec_valid);
      failures = failures + 1;
    end

    // GATED REGISTERS ACROSS A CLK RESET ALONE
    // The integrators adapt from the end of the reset, so only their being known is checked.
    write_register(12'h000, 32'h000001E3);
    write_register(12'h002, 32'h00000123);
    write_register(12'h101, 32'h00000055);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    check_known("after clk reset alone");
    read_register(12'h000, 32'h00000000, 1'b1);
    read_register(12'h001, 32'h00004422, 1'b1);
    read_register(12'h002, 32'hFFFFFFC0, 1'b1);
    read_register(12'h003, 32'h00000000, 1'b1);
    read_register(12'h004, 32'h00000040, 1'b1);
    read_register(12'h005, 32'h00000020, 1'b1);
    read_register(12'h006, 32'h00000000, 1'b1);
    for (index = 0; index < 20; index = index + 1) begin
      read_register(12'h100 + index, 32'h00000000, 1'b0);
    end
    read_register(12'h140, 32'h00000000, 1'b0);
    read_register(12'h141, 32'h00000000, 1'b0);
    read_register(12'h142, 32'h00000000, 1'b0);
    read_register(12'h143, 32'h00000000, 1'b0);
    read_register(12'h144, 32'h00000000, 1'b0);
    read_register(12'h145, 32'h00000000, 1'b0);
    read_register(12'h180, 32'h00000000, 1'b0);
    read_register(12'h181, 32'h00000000, 1'b0);
    read_register(12'h1FF, 32'h52584551, 1'b1);

    for (index = 0; index < 20; index = index + 1) begin
      @(posedge clk);
      check_known("after reads");
    end

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule

`timescale 1ns/1ps
// AHB-Lite master for register access, with protocol checks on the slave's answers
module mxq_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input  logic        ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp
);

  localparam int TIMEOUT = 200;

  int errors;
  int transfers;
  int error_responses;
  int held_address_phases;
  logic busy;
  logic abort;
  logic in_data_phase;
  logic hold_address;
  int reset_edges;
  logic taken_at_second;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR ahb at %0t: %s", $time, message);
  endtask

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    errors = 0;
    transfers = 0;
    error_responses = 0;
    held_address_phases = 0;
    busy = 1'b0;
    abort = 1'b0;
    in_data_phase = 1'b0;
    hold_address = 1'b0;
    reset_edges = 0;
    taken_at_second = 1'b0;
  end

  // The bench drives and samples 0.2 ns after each hclk edge, so what it samples is what the
  // slave presents at the next edge.
  task automatic acquire();
    step();
    while (busy)
      step();
    busy = 1'b1;
  endtask

  // the bus without waiting for an hclk edge
  task automatic hold_bus();
    busy = 1'b1;
  endtask

  task automatic release_bus();
    busy = 1'b0;
  endtask

  task automatic step();
    @(posedge hclk);
    #0.2;
  endtask

  task automatic idle_bus();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    in_data_phase = 1'b0;
  endtask

  // one single transfer, its address phase driven at once
  task automatic transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output logic error,
                          output logic aborted);
    int waited;
    logic first_error;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    // After a reset the slave can still show the data phase that the reset cut short, so the
    // master holds its address phase until hreadyout is high, as AHB-Lite requires.
    waited = 0;
    while (hold_address && !ahb_hreadyout && waited < TIMEOUT) begin
      step();
      waited++;
    end
    if (waited > 0)
      held_address_phases++;
    if (!ahb_hreadyout)
      fail($sformatf("address phase of %03x not taken: hreadyout low", address));
    step();
    if (abort) begin
      aborted = 1'b1;
      return;
    end
    transfers++;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'd0;
    in_data_phase = 1'b1;
    waited = 0;
    first_error = 1'b0;
    while (!ahb_hreadyout) begin
      if (ahb_hresp) begin
        if (first_error)
          fail("hresp high for more than one wait cycle");
        first_error = 1'b1;
      end else if (first_error)
        fail("ERROR response withdrawn before its second cycle");
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("transfer to %03x never ends", address));
        in_data_phase = 1'b0;
        error = 1'b1;
        return;
      end
      step();
      if (abort) begin
        aborted = 1'b1;
        in_data_phase = 1'b0;
        return;
      end
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    step();
    in_data_phase = 1'b0;
    if (error) begin
      error_responses++;
      if (!first_error)
        fail($sformatf("ERROR response to %03x without its first cycle", address));
    end else if (first_error)
      fail($sformatf("first ERROR cycle to %03x followed by OKAY", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic error);
    logic aborted;
    acquire();
    transfer(1'b0, address, 3'd2, 32'd0, data, error, aborted);
    release_bus();
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    logic aborted;
    acquire();
    transfer(1'b1, address, 3'd2, data, unused, error, aborted);
    release_bus();
  endtask

  task automatic sized(input logic write_access, input logic [11:0] address, input logic [2:0] size,
                       input logic [31:0] data, output logic error);
    logic [31:0] unused;
    logic aborted;
    acquire();
    transfer(write_access, address, size, data, unused, error, aborted);
    release_bus();
  endtask

  // read and check, OKAY expected
  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input string name);
    logic [31:0] data;
    logic error;
    read(address, data, error);
    if (error)
      fail($sformatf("%s: ERROR response", name));
    else if ((data & mask) != (value & mask))
      fail($sformatf("%s: read %08x, expected %08x under %08x", name, data, value, mask));
  endtask

  // idle from the second hclk edge of hresetn
  // The slave holds hreadyout high and hresp low after that edge, also when the pin has risen
  // before it, and after every later edge while the pin stays low. The one exception is a transfer
  // that the master starts after a short pulse and that is taken at the second edge. A pulse that
  // spans no hclk edge is not a reset and is not checked.
  always @(negedge hresetn)
    reset_edges = 0;

  always @(posedge hclk) begin
    if (reset_edges == 0 && hresetn)
      reset_edges = 3;
    if (reset_edges == 1)
      taken_at_second = hresetn && ahb_hsel && ahb_htrans[1] && ahb_hreadyout;
    if ((reset_edges == 2 && !taken_at_second) || (reset_edges > 2 && !hresetn))
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("hreadyout %0d and hresp %0d after hclk edge %0d of hresetn", ahb_hreadyout, ahb_hresp,
                       reset_edges));
    if (reset_edges < 3 || !hresetn)
      reset_edges++;
  end

endmodule

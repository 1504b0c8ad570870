`timescale 1ns/1ps

// SYNCHRONIZER
module eq_sync_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] data_out
);

  bit reset_seen = 1'b0;

  // The output is read 1 ps after the reset asserts, before any clock edge can clear a flop
  // that has lost its asynchronous reset.
  always @(negedge rst_n) begin
    #0.001;
    assert (rst_n || data_out == '0)
      else $error("%m: data_out %0h with its reset asserted", data_out);
  end

  // first edge after release
  always @(posedge clk) begin
    if (rst_n && reset_seen)
      assert (data_out == '0)
        else $error("%m: data_out %0h at the first clk edge after its reset", data_out);
    reset_seen = !rst_n;
  end

endmodule

// RESET SYNCHRONIZER
module eq_reset_sync_check (
  input logic clk,
  input logic rst_n,
  input logic scan_mode,
  input logic sync_rst_n
);

  int edges_high = 4;

  always @(negedge rst_n) begin
    #0.001;
    assert (rst_n || !sync_rst_n)
      else $error("%m: sync_rst_n high with rst_n asserted");
  end

  // released by exactly the second edge that samples rst_n high
  always @(posedge clk) begin
    if (!rst_n)
      edges_high = 0;
    else if (edges_high < 4)
      edges_high++;
    if (!scan_mode && rst_n && edges_high <= 3)
      assert (sync_rst_n == (edges_high == 3))
        else $error("%m: sync_rst_n %b at clk edge %0d after rst_n release", sync_rst_n, edges_high);
  end

endmodule

// STATUS SNAPSHOT
module eq_cdc_check (
  input logic        clk,
  input logic        status_ack,
  input logic [64:0] status_snapshot
);

  // status_ack rises with the load and stays high until the register file has copied the snapshot
  assert property (@(posedge clk) status_ack |=> $stable(status_snapshot))
    else $error("%m: status snapshot reloaded while the register file may be copying it");

endmodule

// BINDINGS
// Only the RTL has these modules, so this file is never built with a netlist.
bind eq_sync eq_sync_check #(.WIDTH(WIDTH)) u_sync_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .data_out (data_out)
);

bind eq_reset_sync eq_reset_sync_check u_reset_sync_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_mode  (scan_mode),
  .sync_rst_n (sync_rst_n)
);

bind eq_cdc eq_cdc_check u_cdc_check (
  .clk             (clk),
  .status_ack      (status_ack),
  .status_snapshot (status_snapshot)
);

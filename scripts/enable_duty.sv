`timescale 1ns/1ps

module enable_duty #(
  parameter bit GATE = 1'b0
) (
  input logic clk,
  input logic scan_en,
  input logic select,
  input logic write,
  input logic read,
  input logic gated_clk
);

  longint cycles = 0;
  longint scan = 0;
  longint selected = 0;
  longint reads = 0;
  longint writes = 0;
  longint idle_selects = 0;
  longint enabled = 0;

  always @(posedge clk) begin
    cycles++;
    if (scan_en) scan++;
    if (select) selected++;
    if (select && read) reads++;
    if (select && write) writes++;
    if (select && !read && !write) idle_selects++;
  end

  always @(posedge gated_clk) enabled++;

  final
    if (GATE) $display("DUTY gate %m cycles %0d enabled %0d scan_en %0d", cycles, enabled, scan);
    else $display("DUTY memory %m cycles %0d select %0d read %0d write %0d idle_select %0d",
                  cycles, selected, reads, writes, idle_selects);

endmodule

// the unused inputs of each kind are tied low
bind sram_256x64 enable_duty u_enable_duty (.clk(clk), .scan_en(scan_en), .select(select), .write(write), .read(read),
                                            .gated_clk(1'b0));
bind sram_256x32 enable_duty u_enable_duty (.clk(clk), .scan_en(scan_en), .select(select), .write(write), .read(read),
                                            .gated_clk(1'b0));
bind clock_gate enable_duty #(.GATE(1'b1)) u_enable_duty (.clk(clk), .scan_en(scan_en), .select(1'b0), .write(1'b0),
                                                          .read(1'b0), .gated_clk(gated_clk));

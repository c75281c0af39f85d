`timescale 1ns/1ps

// Port traces for the release comparison

package nfb_port_trace_pkg;

  // Open DIR/SCOPE.trace, with DIR from +port_trace=DIR
  function automatic int open_trace(string scope);
    string folder;
    string path;
    int file;
    if (!$value$plusargs("port_trace=%s", folder)) folder = ".";
    path = {folder, "/", scope, ".trace"};
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "port trace: cannot write %s", path);
    $fwrite(file, "# instance %s\n", scope);
    return file;
  endfunction

  // Drop the recorder's own name from its path
  function automatic string parent_path(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") return path.substr(0, i - 1);
    end
    return path;
  endfunction

endpackage

// Every port of nfb_top, on both clocks
module nfb_top_port_trace
  import nfb_pkg::*;
  import nfb_port_trace_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,
  input logic                        reg_clk,
  input logic                        reg_rst_n,
  input logic [SLICES-1:0]           bicm_valid,
  input logic [SLICES-1:0]           bicm_ready,
  input logic [CELL_BITS*SLICES-1:0] bicm_cell,
  input logic                        bicm_l1_valid,
  input logic                        bicm_l1_ready,
  input logic [CELL_BITS-1:0]        bicm_l1_cell,
  input logic                        ifft_valid,
  input logic                        ifft_ready,
  input logic [IQ_BITS*LANES-1:0]    ifft_iq,
  input logic                        ifft_first,
  input logic                        ifft_preamble,
  input logic                        reg_req,
  input logic                        reg_write,
  input logic [11:0]                 reg_addr,
  input logic [31:0]                 reg_wdata,
  input logic                        reg_ack,
  input logic [31:0]                 reg_rdata,
  input logic                        scan_en,
  input logic                        scan_mode,
  input logic [TOP_CHAINS-1:0]       scan_in,
  input logic [TOP_CHAINS-1:0]       scan_out
);

  string scope;
  int file;
  longint clk_cycle;
  longint reg_clk_cycle;

  initial begin
    scope = parent_path($sformatf("%m"));
    file = open_trace(scope);
    $fwrite(file, "# columns edge clk_cycle reg_clk_cycle time_ns");
    $fwrite(file, " in:rst_n in:reg_rst_n in:bicm_valid in:bicm_cell in:bicm_l1_valid in:bicm_l1_cell");
    $fwrite(file, " in:ifft_ready in:reg_req in:reg_write in:reg_addr in:reg_wdata");
    $fwrite(file, " in:scan_en in:scan_mode in:scan_in");
    $fwrite(file, " out:bicm_ready out:bicm_l1_ready out:ifft_valid out:ifft_iq out:ifft_first");
    $fwrite(file, " out:ifft_preamble out:reg_ack out:reg_rdata out:scan_out\n");
  end

  // Write the settled values at the end of the edge's time step, so that
  // the order of the processes at the edge cannot change a line
`define NFB_TOP_PORT_LINE(EDGE) \
  $fstrobe(file, "%s %0d %0d %0.3f %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", \
           EDGE, clk_cycle, reg_clk_cycle, $realtime, \
           rst_n, reg_rst_n, bicm_valid, bicm_cell, bicm_l1_valid, bicm_l1_cell, \
           ifft_ready, reg_req, reg_write, reg_addr, reg_wdata, scan_en, scan_mode, scan_in, \
           bicm_ready, bicm_l1_ready, ifft_valid, ifft_iq, ifft_first, \
           ifft_preamble, reg_ack, reg_rdata, scan_out)

  always @(posedge clk) begin
    clk_cycle++;
    `NFB_TOP_PORT_LINE("clk");
  end

  always @(posedge reg_clk) begin
    reg_clk_cycle++;
    `NFB_TOP_PORT_LINE("reg_clk");
  end

`undef NFB_TOP_PORT_LINE

  final begin
    $fwrite(file, "# end %0d %0d\n", clk_cycle, reg_clk_cycle);
    $fclose(file);
  end

endmodule

// Every port of nfb_slice, on its clock
module nfb_slice_port_trace
  import nfb_pkg::*;
  import nfb_port_trace_pkg::*;
(
  input logic                     clk,
  input logic                     rst_n,
  input logic                     bicm_valid,
  input logic                     bicm_ready,
  input logic [CELL_BITS-1:0]     bicm_cell,
  input logic [LANES-1:0]         req_lanes,
  input logic                     req_first,
  input logic                     slice_ready,
  input logic [LANES-1:0]         cell_valid,
  input logic [IQ_BITS*LANES-1:0] cell_iq,
  input logic                     cfg_sel,
  input logic                     cfg_write,
  input logic [7:0]               cfg_addr,
  input logic [15:0]              cfg_wdata,
  input logic [15:0]              cfg_rdata,
  input logic                     scan_en,
  input logic                     scan_mode,
  input logic [SLICE_CHAINS-1:0]  scan_in,
  input logic [SLICE_CHAINS-1:0]  scan_out
);

  string scope;
  int file;
  longint clk_cycle;

  initial begin
    scope = parent_path($sformatf("%m"));
    file = open_trace(scope);
    $fwrite(file, "# columns edge clk_cycle time_ns");
    $fwrite(file, " in:rst_n in:bicm_valid in:bicm_cell in:req_lanes in:req_first");
    $fwrite(file, " in:cfg_sel in:cfg_write in:cfg_addr in:cfg_wdata in:scan_en in:scan_mode in:scan_in");
    $fwrite(file, " out:bicm_ready out:slice_ready out:cell_valid out:cell_iq out:cfg_rdata out:scan_out\n");
  end

  always @(posedge clk) begin
    clk_cycle++;
    $fstrobe(file, "clk %0d %0.3f %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
             clk_cycle, $realtime,
             rst_n, bicm_valid, bicm_cell, req_lanes, req_first,
             cfg_sel, cfg_write, cfg_addr, cfg_wdata, scan_en, scan_mode, scan_in,
             bicm_ready, slice_ready, cell_valid, cell_iq, cfg_rdata, scan_out);
  end

  final begin
    $fwrite(file, "# end %0d\n", clk_cycle);
    $fclose(file);
  end

endmodule

// Bind the recorders; the partition's bench has no nfb_top
`ifdef PORT_TRACE_TOP
bind nfb_top nfb_top_port_trace u_port_trace (
  .clk           (clk),
  .rst_n         (rst_n),
  .reg_clk       (reg_clk),
  .reg_rst_n     (reg_rst_n),
  .bicm_valid    (bicm_valid),
  .bicm_ready    (bicm_ready),
  .bicm_cell     (bicm_cell),
  .bicm_l1_valid (bicm_l1_valid),
  .bicm_l1_ready (bicm_l1_ready),
  .bicm_l1_cell  (bicm_l1_cell),
  .ifft_valid    (ifft_valid),
  .ifft_ready    (ifft_ready),
  .ifft_iq       (ifft_iq),
  .ifft_first    (ifft_first),
  .ifft_preamble (ifft_preamble),
  .reg_req       (reg_req),
  .reg_write     (reg_write),
  .reg_addr      (reg_addr),
  .reg_wdata     (reg_wdata),
  .reg_ack       (reg_ack),
  .reg_rdata     (reg_rdata),
  .scan_en       (scan_en),
  .scan_mode     (scan_mode),
  .scan_in       (scan_in),
  .scan_out      (scan_out)
);
`endif

bind nfb_slice nfb_slice_port_trace u_port_trace (
  .clk         (clk),
  .rst_n       (rst_n),
  .bicm_valid  (bicm_valid),
  .bicm_ready  (bicm_ready),
  .bicm_cell   (bicm_cell),
  .req_lanes   (req_lanes),
  .req_first   (req_first),
  .slice_ready (slice_ready),
  .cell_valid  (cell_valid),
  .cell_iq     (cell_iq),
  .cfg_sel     (cfg_sel),
  .cfg_write   (cfg_write),
  .cfg_addr    (cfg_addr),
  .cfg_wdata   (cfg_wdata),
  .cfg_rdata   (cfg_rdata),
  .scan_en     (scan_en),
  .scan_mode   (scan_mode),
  .scan_in     (scan_in),
  .scan_out    (scan_out)
);

`timescale 1ns/1ps

// SRAM access counts of a run

package nfb_sram_count_pkg;

  class sram_counts;
    string name;
    string kind;
    longint clock_edges;
    longint enabled;
    longint reads;
    longint writes;
    longint read_and_write;
    longint halves_written;
    longint bist_enabled;
    longint bist_reads;
    longint bist_writes;
    longint bist_read_and_write;
  endclass

  sram_counts srams[$];
  bit counting;
  longint run_cycles;

  // A window from +sram_count_from_ns to +sram_count_to_ns replaces the
  // reset release as the start
  bit windowed;
  realtime window_from;
  realtime window_to;

  function automatic bit counted(realtime now);
    return windowed ? now >= window_from && now < window_to : counting;
  endfunction

endpackage

// One per macro, at its pins
module nfb_sram_count #(
  parameter int WIDTH = 32
) (
  input logic             clk,
  input logic             enable,
  input logic             write,
  input logic             read,
  input logic [WIDTH-1:0] mask,
  input logic             bist_port,
  input logic             bist_enable,
  input logic             bist_write,
  input logic             bist_read
);

  import nfb_sram_count_pkg::*;

  sram_counts counts;

  // Register under the macro's own path
  initial begin
    string path;
    path = $sformatf("%m");
    counts = new();
    counts.name = {path.substr(0, path.len() - 14), ".u_macro"};
    counts.kind = $sformatf("512x%0d", WIDTH);
    srams.push_back(counts);
  end

  // Count each edge in the window, on the port that A_BIST_EN selects
  always @(posedge clk) begin
    if (counted($realtime)) begin
      counts.clock_edges++;
      if (bist_port === 1'b1) begin
        if (bist_enable === 1'b1) begin
          counts.bist_enabled++;
          if (bist_read === 1'b1) counts.bist_reads++;
          if (bist_write === 1'b1) counts.bist_writes++;
          if (bist_read === 1'b1 && bist_write === 1'b1) counts.bist_read_and_write++;
        end
      end else if (enable === 1'b1) begin
        counts.enabled++;
        if (read === 1'b1) counts.reads++;
        if (write === 1'b1) counts.writes++;
        if (read === 1'b1 && write === 1'b1) counts.read_and_write++;
        if (write === 1'b1) begin
          for (int half = 0; half < WIDTH / 16; half++) begin
            if (|mask[16 * half +: 16]) counts.halves_written++;
          end
        end
      end
    end
  end

endmodule

// Run cycles and the table, in the bench's scope
module nfb_sram_count_run (
  input logic clk,
  input logic rst_n
);

  import nfb_sram_count_pkg::*;

  string path;

  initial begin
    if (!$value$plusargs("sram_counts=%s", path)) path = "sram_counts.tsv";
    if ($value$plusargs("sram_count_from_ns=%f", window_from) && $value$plusargs("sram_count_to_ns=%f", window_to)) begin
      windowed = 1'b1;
      $display("sram counts: window %0.3f to %0.3f ns", window_from, window_to);
    end
  end

  // Start at the first release of rst_n, which comes a quarter period after an edge.
  // The bench drives rst_n high at time 0 before it asserts it, so only a rise from 0 counts.
  bit reset_seen;

  always @(negedge rst_n) reset_seen = 1'b1;

  always @(posedge rst_n) begin
    if (reset_seen && !counting && !windowed) begin
      $display("sram counts: rst_n released at %0.3f ns, counting starts", $realtime);
      counting = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (counted($realtime)) run_cycles++;
  end

  function automatic string per_1000(longint count);
    return $sformatf("%0.2f", run_cycles > 0 ? 1000.0 * count / run_cycles : 0.0);
  endfunction

  // Write one row a macro, sorted by path
  final begin
    int file;
    sram_counts row;
    srams.sort(entry) with (entry.name);
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("sram counts: cannot write %s", path);
    end else begin
      $fwrite(file, "instance\tkind\tcycles\tclock_edges\tenabled\treads\twrites\tread_and_write\thalves_written");
      $fwrite(file, "\tenabled_per_1000\treads_per_1000\twrites_per_1000\thalves_written_per_1000");
      $fwrite(file, "\tbist_enabled\tbist_reads\tbist_writes\tbist_read_and_write\tfrom_ns\tto_ns\n");
      foreach (srams[i]) begin
        row = srams[i];
        $fwrite(file, "%s\t%s\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d", row.name, row.kind, run_cycles,
                row.clock_edges, row.enabled, row.reads, row.writes, row.read_and_write, row.halves_written);
        $fwrite(file, "\t%s\t%s\t%s\t%s", per_1000(row.enabled), per_1000(row.reads),
                per_1000(row.writes), per_1000(row.halves_written));
        $fwrite(file, "\t%0d\t%0d\t%0d\t%0d\t%s\t%s\n", row.bist_enabled, row.bist_reads, row.bist_writes,
                row.bist_read_and_write, windowed ? $sformatf("%0.3f", window_from) : "-",
                windowed ? $sformatf("%0.3f", window_to) : "-");
      end
      $fclose(file);
      $display("sram counts: %0d instances over %0d cycles in %s", srams.size(), run_cycles, path);
    end
  end

endmodule

bind nfb_sram_512x32 nfb_sram_count #(.WIDTH(32)) u_sram_count (
  .clk         (u_macro.A_CLK),
  .enable      (u_macro.A_MEN),
  .write       (u_macro.A_WEN),
  .read        (u_macro.A_REN),
  .mask        (u_macro.A_BM),
  .bist_port   (u_macro.A_BIST_EN),
  .bist_enable (u_macro.A_BIST_MEN),
  .bist_write  (u_macro.A_BIST_WEN),
  .bist_read   (u_macro.A_BIST_REN)
);

bind nfb_sram_512x64 nfb_sram_count #(.WIDTH(64)) u_sram_count (
  .clk         (u_macro.A_CLK),
  .enable      (u_macro.A_MEN),
  .write       (u_macro.A_WEN),
  .read        (u_macro.A_REN),
  .mask        (u_macro.A_BM),
  .bist_port   (u_macro.A_BIST_EN),
  .bist_enable (u_macro.A_BIST_MEN),
  .bist_write  (u_macro.A_BIST_WEN),
  .bist_read   (u_macro.A_BIST_REN)
);

bind nfb_tb nfb_sram_count_run u_sram_count_run (
  .clk   (clk),
  .rst_n (rst_n)
);

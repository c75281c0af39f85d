`timescale 1ns/1ps

// SRAM core with planted faults

package nfb_sram_fault_pkg;

  localparam int MAX_FAULTS = 64;
  localparam int MAX_CONTENTS = 256;
  localparam int TEST_EDGES = 11266;
  localparam int TEST_ACCESSES = 11264;

  // Round of the run, set by the bench before each test
  int round;

  // Faults and expected contents as the plusargs give them
  string fault_text [MAX_FAULTS];
  int fault_matches [MAX_FAULTS];
  string contents_text [MAX_CONTENTS];
  int contents_checks [MAX_CONTENTS];
  int contents_misses;
  int rule_breaks;

  // Match a glob pattern, with * for any run of characters and ? for one
  function automatic bit glob(string pattern, string text);
    int p = 0;
    int t = 0;
    int star = -1;
    int mark = 0;
    while (t < text.len()) begin
      if (p < pattern.len() && (pattern[p] == "?" || pattern[p] == text[t])) begin
        p++;
        t++;
      end else if (p < pattern.len() && pattern[p] == "*") begin
        star = p;
        mark = t;
        p++;
      end else if (star >= 0) begin
        p = star + 1;
        mark++;
        t = mark;
      end else begin
        return 1'b0;
      end
    end
    while (p < pattern.len() && pattern[p] == "*") p++;
    return p == pattern.len();
  endfunction

  // Split text at colons
  function automatic void split(string text, ref string fields [$]);
    int start = 0;
    fields.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ":") begin
        fields.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic int number(string text);
    return text.len() > 2 && text.substr(0, 1) == "0x" ? int'(text.substr(2, text.len() - 1).atohex())
                                                       : text.atoi();
  endfunction

  // Read the plusargs once, for every core and the bench
  bit loaded;

  function automatic void load();
    string text;
    if (loaded) return;
    loaded = 1'b1;
    for (int i = 0; i < MAX_FAULTS; i++)
      if ($value$plusargs($sformatf("sram_fault%0d=%%s", i), text)) fault_text[i] = text;
    for (int i = 0; i < MAX_CONTENTS; i++)
      if ($value$plusargs($sformatf("sram_contents%0d=%%s", i), text)) contents_text[i] = text;
  endfunction

  function automatic void rule_break(string where, string what);
    rule_breaks++;
    if (rule_breaks <= 20) $display("SRAM RULE %s: %s", where, what);
  endfunction

endpackage

module SRAM_1P_behavioral_bm_bist #(
  parameter P_DATA_WIDTH = 32,
  parameter P_ADDR_WIDTH = 9
) (
  input  wire [P_ADDR_WIDTH-1:0] A_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_DIN,
  input  wire [P_DATA_WIDTH-1:0] A_BM,
  input  wire                    A_MEN,
  input  wire                    A_WEN,
  input  wire                    A_REN,
  input  wire                    A_CLK,
  input  wire                    A_DLY,
  output wire [P_DATA_WIDTH-1:0] A_DOUT,
  input  wire                    A_BIST_EN,
  input  wire [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_DIN,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_BM,
  input  wire                    A_BIST_MEN,
  input  wire                    A_BIST_WEN,
  input  wire                    A_BIST_REN,
  input  wire                    A_BIST_CLK
);

  import nfb_sram_fault_pkg::*;

  localparam int ROWS = 2 ** P_ADDR_WIDTH;
  localparam int MAX_OWN = 16;
  typedef logic [P_DATA_WIDTH-1:0] word_t;

  // Select the port as the macro's own multiplexer does
  wire bist = A_BIST_EN == 1'b1;
  wire clock = bist ? A_BIST_CLK : A_CLK;
  wire [P_ADDR_WIDTH-1:0] address = bist ? A_BIST_ADDR : A_ADDR;
  wire [P_DATA_WIDTH-1:0] din = bist ? A_BIST_DIN : A_DIN;
  wire [P_DATA_WIDTH-1:0] bm = bist ? A_BIST_BM : A_BM;
  wire men = bist ? A_BIST_MEN : A_MEN;
  wire wen = bist ? A_BIST_WEN : A_WEN;
  wire ren = bist ? A_BIST_REN : A_REN;

  word_t words [ROWS];
  word_t read_data;
  assign A_DOUT = read_data;

  // Take the faults whose pattern matches this instance
  string path;
  int own_count;
  int own_round [MAX_OWN];
  string own_kind [MAX_OWN];
  int own_row [MAX_OWN];
  int own_bit [MAX_OWN];
  int own_target [MAX_OWN];

  initial begin
    string fields [$];
    path = $sformatf("%m");
    load();
    for (int i = 0; i < MAX_FAULTS; i++) begin
      if (fault_text[i] == "") continue;
      split(fault_text[i], fields);
      if (fields.size() != 6) begin
        $display("SRAM FAULT %0d: '%s' is not round:pattern:kind:row:bit:target", i, fault_text[i]);
        rule_breaks++;
        continue;
      end
      if (!glob(fields[1], path)) continue;
      fault_matches[i]++;
      if (own_count == MAX_OWN) begin
        rule_break(path, "more faults than the core holds");
        continue;
      end
      own_round[own_count] = number(fields[0]);
      own_kind[own_count] = fields[2];
      own_row[own_count] = number(fields[3]);
      own_bit[own_count] = number(fields[4]);
      own_target[own_count] = number(fields[5]);
      if (!(own_kind[own_count] inside {"stuck0", "stuck1", "rise", "fall", "alias", "mask0", "mask1"})
          || own_bit[own_count] >= P_DATA_WIDTH || own_row[own_count] >= ROWS || own_target[own_count] >= ROWS)
        rule_break(path, $sformatf("fault '%s' does not fit the core", fault_text[i]));
      $display("sram fault %0d planted in %s: %s", i, path, fault_text[i]);
      own_count++;
    end
  end

  function automatic bit active(int f);
    return own_round[f] == round;
  endfunction

  // Make every access to an aliased row on the target row's cells
  // The target row's own accesses are unchanged, and the aliased row's own cells are never reached.
  function automatic int row_of(logic [P_ADDR_WIDTH-1:0] a);
    for (int f = 0; f < own_count; f++)
      if (active(f) && own_kind[f] == "alias" && a == P_ADDR_WIDTH'(own_row[f])) return own_target[f];
    return int'(a);
  endfunction

  function automatic word_t stuck(int row, word_t word);
    for (int f = 0; f < own_count; f++)
      if (active(f) && own_row[f] == row) begin
        if (own_kind[f] == "stuck0") word[own_bit[f]] = 1'b0;
        if (own_kind[f] == "stuck1") word[own_bit[f]] = 1'b1;
      end
    return word;
  endfunction

  // Write under the mask, then apply the row's faults
  function automatic word_t write_word(int row, word_t data, word_t mask);
    word_t old;
    word_t next;
    for (int f = 0; f < own_count; f++)
      if (active(f)) begin
        if (own_kind[f] == "mask0") mask[own_bit[f]] = 1'b0;
        if (own_kind[f] == "mask1") mask[own_bit[f]] = 1'b1;
      end
    old = words[row];
    next = (old & ~mask) | (data & mask);
    for (int f = 0; f < own_count; f++)
      if (active(f) && own_row[f] == row) begin
        if (own_kind[f] == "rise" && old[own_bit[f]] === 1'b0) next[own_bit[f]] = 1'b0;
        if (own_kind[f] == "fall" && old[own_bit[f]] === 1'b1) next[own_bit[f]] = 1'b1;
      end
    next = stuck(row, next);
    words[row] = next;
    return next;
  endfunction

  // Make the access
  // An unknown address writes nothing and reads unknown, as the kit's own model does.
  always @(posedge clock) begin
    int row;
    row = row_of(address);
    if (men == 1'b1 && wen == 1'b1) begin
      if (!$isunknown(address)) begin
        if (ren == 1'b1) read_data <= write_word(row, din, bm);
        else void'(write_word(row, din, bm));
      end else if (ren == 1'b1) begin
        read_data <= 'x;
      end
    end else if (men == 1'b1 && ren == 1'b1) begin
      read_data <= $isunknown(address) ? 'x : stuck(row, words[row]);
    end
  end

  // Start every test from words of 0, the fill that the model assumes
  bit testing;

  always @(posedge A_BIST_EN) begin
    if (A_BIST_EN === 1'b1) begin
      for (int r = 0; r < ROWS; r++) words[r] = '0;
      testing = 1'b1;
    end
  end

  // Check the datasheet's rules and the test's access pattern at every edge
  logic last_enable = 1'b0;
  bit last_access;
  int window_edges;
  int window_accesses;
  int first_access;
  int last_access_edge;
  int broken_edges;

  always @(posedge clock) begin
    bit access;
    access = men === 1'b1;
    if (A_BIST_EN !== last_enable && A_BIST_EN !== 1'bx && last_enable !== 1'bx && (access || last_access))
      rule_break(path, $sformatf("access next to an A_BIST_EN change at %0t", $time));
    if (A_BIST_EN === 1'b1 && A_MEN !== 1'b0)
      rule_break(path, $sformatf("A_MEN is %b while A_BIST_EN is 1 at %0t", A_MEN, $time));
    if (A_BIST_EN === 1'b1 && A_BIST_MEN !== 1'b0 && (A_BIST_MEN !== 1'b1 || $isunknown({A_BIST_ADDR, A_BIST_WEN, A_BIST_REN})
        || (A_BIST_WEN === 1'b1 && $isunknown({A_BIST_DIN, A_BIST_BM}))))
      rule_break(path, $sformatf("unknown BIST inputs at %0t", $time));
    if (A_BIST_EN === 1'b1) begin
      window_edges++;
      if (access) begin
        window_accesses++;
        if (first_access == 0) first_access = window_edges;
        else if (window_edges != last_access_edge + 1) broken_edges++;
        last_access_edge = window_edges;
      end
    end
    last_enable = A_BIST_EN;
    last_access = access;
  end

  // Check the test's edges and the contents that it leaves
  function automatic longint unsigned digest();
    longint unsigned value = 64'hCBF29CE484222325;
    for (int r = 0; r < ROWS; r++) value = (value ^ 64'(words[r])) * 64'h100000001B3;
    return value;
  endfunction

  always @(negedge A_BIST_EN) begin
    string fields [$];
    longint unsigned value;
    longint unsigned expected;
    bit found;
    if (A_BIST_EN === 1'b0 && testing) begin
      testing = 1'b0;
      if (window_edges != TEST_EDGES || window_accesses != TEST_ACCESSES || first_access != 2 || broken_edges != 0)
        rule_break(path, $sformatf("test of %0d edges with %0d accesses from edge %0d, %0d gaps (expected %0d, %0d, 2, 0)",
                                   window_edges, window_accesses, first_access, broken_edges, TEST_EDGES, TEST_ACCESSES));
      value = digest();
      found = 1'b0;
      for (int i = 0; i < MAX_CONTENTS; i++) begin
        if (contents_text[i] == "") continue;
        split(contents_text[i], fields);
        if (fields.size() != 3 || number(fields[0]) != round || !glob(fields[1], path)) continue;
        found = 1'b1;
        contents_checks[i]++;
        if ($sscanf(fields[2], "%h", expected) != 1) rule_break(path, $sformatf("digest '%s' is not hexadecimal", fields[2]));
        if (value != expected) begin
          contents_misses++;
          $display("MISS round %0d: contents of %s have digest %016h, the model's %s", round, path, value, fields[2]);
        end
      end
      if (!found) rule_break(path, $sformatf("no expected contents for round %0d", round));
      window_edges = 0;
      window_accesses = 0;
      first_access = 0;
      broken_edges = 0;
    end
  end

endmodule

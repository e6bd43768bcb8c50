proc fail {message} {
    puts "scan_shift: $message"
    exit 1
}

if {[llength $argv] < 5} {
    fail "usage: tclsh scan_shift.tcl OUT_DIR TOP_MODULE CHAIN_RECORD SLICE_CHAIN_RECORD|- NETLIST..."
}
set netlists [lassign $argv out_dir top record slice_record]
file mkdir $out_dir

proc read_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# CHAINS
# Chain lengths come from the stitch's own record. In the top, chains 4s to 4s+3 run through slice s
# and take the slice's record.
proc chain_lengths {path} {
    set lengths {}
    foreach line [split [read_file $path] \n] {
        if {[regexp {^chain ([0-9]+) clock (\S+) length ([0-9]+) from} $line -> port clock length]} {
            dict set lengths $port $length
        } elseif {![regexp {^(  \S.*|to scan_out\[[0-9]+\]|)$} $line]} {
            fail "$path: unparsed line: $line"
        }
    }
    if {[dict size $lengths] == 0} {
        fail "$path lists no chain"
    }
    return $lengths
}

set lengths [chain_lengths $record]
if {$slice_record ne "-"} {
    set slice_lengths [chain_lengths $slice_record]
    for {set slice 0} {$slice < 8} {incr slice} {
        dict for {port length} $slice_lengths {
            dict set lengths [expr {4 * $slice + $port}] $length
        }
    }
}

# PORTS OF THE TOP MODULE
set inputs {}
set inside 0
foreach line [split [read_file [lindex $netlists 0]] \n] {
    if {[regexp "^module $top\\M" $line]} {
        set inside 1
    } elseif {$inside && [regexp {^endmodule} $line]} {
        break
    } elseif {$inside && [regexp {^\s*input\s+(\[([0-9]+):([0-9]+)\]\s*)?(\w+)\s*;} $line -> - high low name]} {
        dict set inputs $name [expr {$high eq "" ? 1 : $high - $low + 1}]
    }
}
foreach port {clk scan_en scan_in} {
    if {![dict exists $inputs $port]} {
        fail "$top has no input $port"
    }
}
set width [dict get $inputs scan_in]
for {set port 0} {$port < $width} {incr port} {
    if {![dict exists $lengths $port]} {
        fail "no record gives the length of chain $port"
    }
}
if {[dict size $lengths] != $width} {
    fail "the records list [dict size $lengths] chains, $top has $width"
}

# NETLISTS ON THE KIT'S MODELS
# The kit's models carry the RVT names only. The L and SL cells have the same functions, so the
# netlists are simulated with their cells renamed to the RVT models.
set files {}
foreach netlist $netlists {
    set copy [file join $out_dir netlist_[llength $files].v]
    set text [read_file $netlist]
    regsub -all {_ASAP7_75t_S?L\M} $text {_ASAP7_75t_R} text
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    lappend files $copy
}

# BENCH
# Every chain shifts the same number of edges. Once a chain's length has been shifted in, each edge
# must bring out the bit that went in that many edges before, inverted once per flop, since SDFH has
# only QN.
set edges [expr {2 * [tcl::mathfunc::max {*}[dict values $lengths]] + 64}]
set bench [open [file join $out_dir scan_shift_tb.sv] w]
puts $bench "`timescale 1ns/1ps"
puts $bench "module scan_shift_tb;"
puts $bench "  localparam int CHAINS = $width;"
puts $bench "  localparam int EDGES = $edges;"
puts $bench "  int length \[CHAINS\] = '{[join [lmap port [lsort -integer [dict keys $lengths]] {dict get $lengths $port}] {, }]};"
puts $bench "  logic clk = 0;"
puts $bench "  logic \[CHAINS-1:0\] scan_in = '0;"
puts $bench "  wire \[CHAINS-1:0\] scan_out;"
set connections {}
dict for {name bits} $inputs {
    switch -- $name {
        clk - ring_clk {
            lappend connections ".$name (clk)"
        }
        scan_en - test_mode {
            lappend connections ".$name (1'b1)"
        }
        scan_in {
            lappend connections ".scan_in (scan_in)"
        }
        default {
            lappend connections ".$name ($bits'd0)"
        }
    }
}
lappend connections ".scan_out (scan_out)"
puts $bench "  $top dut ([join $connections {, }]);"
puts $bench {
  bit sent[CHAINS][EDGES];
  int checked[CHAINS];
  int errors = 0;
  bit [31:0] state[CHAINS];

  always #5 clk = ~clk;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h9e3779b9 ^ (k * 32'h85ebca6b);
      checked[k] = 0;
    end
    @(negedge clk);
    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = state[k] ^ (state[k] << 13);
        state[k] = state[k] ^ (state[k] >> 17);
        state[k] = state[k] ^ (state[k] << 5);
        scan_in[k] = state[k][0];
        sent[k][edge_index] = state[k][0];
      end
      @(posedge clk);
      #1;
      for (int k = 0; k < CHAINS; k++) begin
        if (edge_index >= length[k] - 1) begin
          bit expected;
          expected = sent[k][edge_index - length[k] + 1] ^ (length[k] % 2);
          checked[k]++;
          if (scan_out[k] !== expected) begin
            errors++;
            if (errors <= 20)
              $display("SCAN MISMATCH chain %0d edge %0d: scan_out %b, expected %b", k, edge_index, scan_out[k], expected);
          end
        end
      end
      @(negedge clk);
    end
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN CHAIN %0d length %0d: %0d bits checked", k, length[k], checked[k]);
      if (checked[k] < length[k]) begin
        errors++;
        $display("SCAN MISMATCH chain %0d: only %0d bits checked", k, checked[k]);
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d mismatches", errors);
    end
    $finish;
  end
endmodule}
close $bench

# FILE LIST
set models $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set list [open [file join $out_dir files.f] w]
foreach group {AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020} {
    puts $list $models/asap7sc7p5t_$group.v
}
puts $list $models/empty.v
foreach path $::env(SCAN_MODELS) {
    puts $list [file normalize $path]
}
foreach path $files {
    puts $list [file normalize $path]
}
puts $list [file normalize [file join $out_dir scan_shift_tb.sv]]
close $list
puts "scan_shift: [dict size $lengths] chains, $edges edges, bench in $out_dir"

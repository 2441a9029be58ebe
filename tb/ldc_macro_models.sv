// Simulation models of the two memory macros, with an access probe
//
// Named as the [[macro]] models in signoff/kanawha_ldc.toml, so that the
// bench, the gate-level runs on both netlists and the mutant runs all
// simulate these modules in place of the macros. Each model behaves as the
// specification's single-port memory: with ce_in high at a clock edge it
// writes wd_in when we_in is high and returns the word that the address held
// before the edge; with ce_in low its read data is unknown. An unknown write
// enable or address with ce_in high makes every word unknown.
//
// The probe: at each edge a model stores its pins in ldc_macro_probe_pkg,
// under the index of the instance that its hierarchical name names. The bench
// reads only the package, never a name inside the design, so the same bench
// runs on the RTL and on netlists whose internal nets are renamed. A model
// whose name matches no macro of the specification stops the run.

package ldc_macro_probe_pkg;

  localparam int MACROS = 13;

  // Instance names in the specification's order: targets, gains, codes, weights
  localparam string MACRO_NAME [MACROS] = '{
    "u_targets_bank0", "u_targets_bank1", "u_targets_bank2",
    "u_gains_bank0", "u_gains_bank1", "u_gains_bank2",
    "u_codes_set0_bank0", "u_codes_set0_bank1", "u_codes_set0_bank2",
    "u_codes_set1_bank0", "u_codes_set1_bank1", "u_codes_set1_bank2",
    "u_weights"
  };

  // How many models took each index, and the pins at the last rising clock edge
  int  instances [MACROS];
  bit  edge_seen [MACROS];
  bit  enable [MACROS];
  bit  write [MACROS];
  int  address [MACROS];

  // The index of the macro that a model's hierarchical name names, or -1
  // A netlist may escape or prefix the flattened name, so any place in the
  // name will do; "_bank1" and the like are unique because the set comes first.
  function automatic int macro_index(string path);
    for (int m = 0; m < MACROS; m++) begin
      string key;
      key = MACRO_NAME[m].substr(2, MACRO_NAME[m].len() - 1);
      for (int i = 0; i + key.len() <= path.len(); i++) begin
        if (path.substr(i, i + key.len() - 1) == key) begin
          // "targets_bank0" must not match inside another table's name
          if (i == 0 || path.getc(i - 1) == "_" || path.getc(i - 1) == ".") return m;
        end
      end
    end
    return -1;
  endfunction

endpackage

// One single-port memory of WORD_DEPTH words, with its probe
module ldc_macro_model #(
  parameter int BITS = 128,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8,
  parameter bit corrupt_mem_on_X_p = 1
) (rd_out, addr_in, we_in, wd_in, clk, ce_in);

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  int probe_index = -1;

  initial begin
    probe_index = ldc_macro_probe_pkg::macro_index($sformatf("%m"));
    if (probe_index < 0) $error("macro probe: %m is no macro of the specification");
    else ldc_macro_probe_pkg::instances[probe_index]++;
  end

  always @(posedge clk) begin
    if (probe_index >= 0) begin
      ldc_macro_probe_pkg::edge_seen[probe_index] = 1'b1;
      ldc_macro_probe_pkg::enable[probe_index] = (ce_in === 1'b1);
      // The write enable and address mean something only in an enabled cycle
      if (ce_in === 1'b1) begin
        ldc_macro_probe_pkg::write[probe_index] = (we_in === 1'b1);
        ldc_macro_probe_pkg::address[probe_index] = int'(addr_in);
      end
    end
    if (ce_in) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (int i = 0; i < WORD_DEPTH; i++) mem[i] <= 'x;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

// The macros, with the kit's pin names and parameters
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;
  output [BITS-1:0]       rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;
  ldc_macro_model #(BITS, WORD_DEPTH, ADDR_WIDTH, corrupt_mem_on_X_p) u_model (rd_out, addr_in, we_in, wd_in, clk, ce_in);
endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;
  output [BITS-1:0]       rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;
  ldc_macro_model #(BITS, WORD_DEPTH, ADDR_WIDTH, corrupt_mem_on_X_p) u_model (rd_out, addr_in, we_in, wd_in, clk, ce_in);
endmodule

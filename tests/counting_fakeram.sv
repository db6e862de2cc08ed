// Model of the 256 x 64 SRAM macro that also counts its clock edges against its accesses.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // The output shows the old word during a write and is unknown after a
  // cycle without ce_in, as the macro's is.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

  // CLOCK COUNT
  // The core clock is the clk port of the testbench's instance dut, which has that name above the
  // macro in the RTL and in a flat netlist alike. ce_in is sampled at the core clock's falling
  // edge, where it already holds the value that the next rising edge takes, because it changes in
  // the same time step as a rising edge and would race with a sample there.
  longint edges = 0;
  longint accesses = 0;
  longint edge_only = 0;                // cycles with an edge and no access
  longint access_only = 0;              // cycles with an access and no edge
  longint repeated = 0;                 // cycles with more than one edge
  longint unknown = 0;                  // samples of ce_in or clk that are X or Z
  int cycle_edges = 0;
  logic access_due = 1'b0;
  bit counting = 0;

  always @(posedge clk) cycle_edges++;

  // LANE ACTIVITY
  // The testbench compares the macros cycle by cycle for counter reads, so each macro hands it the
  // activity of the cycle just ended, under the lane number of its instance name.
  int lane = -1;

  initial begin
    lane = lane_number(macro_name($sformatf("%m")));
    if (lane >= 0) line_rate_tb.macro_names[lane] = macro_name($sformatf("%m"));
  end

  always @(clk) if (counting && clk !== 1'b0 && clk !== 1'b1) unknown++;

  always @(negedge dut.clk) begin
    if (counting) begin
      edges += cycle_edges;
      if (access_due) accesses++;
      if (cycle_edges > 0 && !access_due) edge_only++;
      if (cycle_edges == 0 && access_due) access_only++;
      if (cycle_edges > 1) repeated++;
    end
    if (lane >= 0) line_rate_tb.macro_active[lane] = counting && (cycle_edges > 0 || access_due);
    cycle_edges = 0;

    // from the end of the core reset on
    if (!counting && dut.rst_n === 1'b1) counting = 1;
    if (counting && ce_in !== 1'b0 && ce_in !== 1'b1) unknown++;
    access_due = ce_in === 1'b1;
  end

  // REPORT
  // The macro is named by its path below dut, the same in the RTL and in a netlist.
  function automatic string macro_name(string path);
    string name;
    int start;
    name = "";
    start = 0;
    for (int i = 0; i + 4 <= path.len(); i++) begin
      if (path.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    end
    for (int i = start; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") name = {name, path[i]};
    end
    return name;
  endfunction

  function automatic int lane_number(string name);
    string key;
    int number;
    key = "u_lane_gen[";
    for (int i = 0; i + key.len() < name.len(); i++) begin
      if (name.substr(i, i + key.len() - 1) != key) continue;
      number = 0;
      for (int j = i + key.len(); j < name.len() && name[j] >= "0" && name[j] <= "9"; j++)
        number = number * 10 + (name[j] - "0");
      return number < 16 ? number : -1;
    end
    return -1;
  endfunction

  final begin
    string name;
    name = macro_name($sformatf("%m"));
    $display("macro %s: %0d clock edges, %0d accesses, %0d cycles with an edge and no access, %0d with an access and no edge",
             name, edges, accesses, edge_only, access_only);
    if (!counting)
      $display("MACRO CLOCKS FAIL %s: the core reset never ended", name);
    else if (accesses == 0)
      $display("MACRO CLOCKS FAIL %s: no access was counted", name);
    else if (edges != accesses || edge_only > 0 || access_only > 0 || repeated > 0 || unknown > 0)
      $display("MACRO CLOCKS FAIL %s: %0d clock edges for %0d accesses (%0d cycles with an edge and no access, %0d with an access and no edge, %0d with more than one edge, %0d unknown samples)",
               name, edges, accesses, edge_only, access_only, repeated, unknown);
  end

endmodule

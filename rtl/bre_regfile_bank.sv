module bre_regfile_bank #(
  parameter int ENTRIES = 32,
  parameter int WIDTH = 64,
  parameter int READ_PORTS = 3
) (
  input  logic                                  clock,
  input  logic                                  scan_en,
  input  logic [1:0][ENTRIES-1:0]               write_select,
  input  logic [1:0][WIDTH-1:0]                 write_data,
  input  logic [READ_PORTS-1:0][ENTRIES-1:0]    read_select,
  output logic [READ_PORTS-1:0][WIDTH-1:0]      read_data
);

  // the entries hold the complement of their values, because the scan flip-flops have only an
  // inverted output; the read and write gates then take the inversion.
  logic [ENTRIES-1:0][WIDTH-1:0] complement;

  // every entry has its own clock gate, so an entry that is not written needs no hold path.
  // The two write ports never select one entry in the same cycle.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entry_slice
    logic             entry_clock;
    logic [WIDTH-1:0] value;

    bre_clock_gate u_clock_gate (
      .clock(clock),
      .enable(write_select[0][entry] || write_select[1][entry]),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= ~(({WIDTH{write_select[0][entry]}} & write_data[0]) | ({WIDTH{write_select[1][entry]}} & write_data[1]));
    end

    assign complement[entry] = value;
  end

  // read ports
  for (genvar port = 0; port < READ_PORTS; port++) begin : port_slice
    logic [ENTRIES-1:0] select;
    logic [WIDTH-1:0]   data;

    assign select = read_select[port];

    always_comb begin
      data = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        data = data | ({WIDTH{select[entry]}} & ~complement[entry]);
      end
    end

    assign read_data[port] = data;
  end

endmodule

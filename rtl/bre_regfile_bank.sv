module bre_regfile_bank #(
  parameter int ENTRIES = 32,
  parameter int WIDTH = 64,
  parameter int READ_PORTS = 3,
  parameter int GROUP_ENTRIES = 4
) (
  input  logic                                clock,
  input  logic                                scan_en,
  input  logic [ENTRIES-1:0]                  clear,
  input  logic [1:0][ENTRIES-1:0]             write_enable,
  input  logic [1:0][WIDTH-1:0]               write_data,
  input  logic [READ_PORTS-1:0][5:0]          read_entry,
  output logic [READ_PORTS-1:0][WIDTH-1:0]    read_data
);

  localparam int GROUPS = (ENTRIES + GROUP_ENTRIES - 1) / GROUP_ENTRIES;

  logic [ENTRIES-1:0]            entry_enable;
  logic [ENTRIES-1:0][WIDTH-1:0] contents;

  assign entry_enable = clear | write_enable[0] | write_enable[1];

  // entries
  for (genvar group = 0; group < GROUPS; group++) begin : group_slice
    localparam int FIRST = group * GROUP_ENTRIES;
    localparam int LAST = (FIRST + GROUP_ENTRIES < ENTRIES) ? FIRST + GROUP_ENTRIES - 1 : ENTRIES - 1;

    logic group_clock;

    bre_clock_gate u_clock_gate (
      .clock(clock),
      .enable(|entry_enable[LAST:FIRST]),
      .test_enable(scan_en),
      .gated_clock(group_clock)
    );

    for (genvar entry = FIRST; entry <= LAST; entry++) begin : entry_slice
      logic             take_first;
      logic             take_second;
      logic             keep;
      logic [WIDTH-1:0] value;

      // clear wins over a write in the same cycle
      assign take_first = write_enable[0][entry] && !clear[entry];
      assign take_second = write_enable[1][entry] && !clear[entry];
      assign keep = !entry_enable[entry];

      always_ff @(posedge group_clock) begin
        value <= ({WIDTH{take_first}} & write_data[0])
               | ({WIDTH{take_second}} & write_data[1])
               | ({WIDTH{keep}} & value);
      end

      assign contents[entry] = value;
    end
  end

  // read ports
  always_comb begin
    for (int port = 0; port < READ_PORTS; port++) begin
      read_data[port] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (read_entry[port] == 6'(entry)) begin
          read_data[port] = read_data[port] | contents[entry];
        end
      end
    end
  end

endmodule

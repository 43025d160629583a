module bre_sram_256x64 (
  input  logic        clock,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        read_done;
  logic [63:0] macro_data;
  logic [63:0] held_data;

  fakeram_256x64 u_macro (
    .clk     (clock),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // the macro drives unknown data after an idle cycle, so the last read is kept
  always_ff @(posedge clock) begin
    read_done <= enable && !write_enable;
  end

  always_ff @(posedge clock) begin
    if (read_done) begin
      held_data <= macro_data;
    end
  end

  assign read_data = read_done ? macro_data : held_data;

endmodule

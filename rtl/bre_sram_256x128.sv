module bre_sram_256x128 #(
  parameter int WIDTH = 128
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             read_enable,
  input  logic [7:0]       read_address,
  input  logic             write_enable,
  input  logic [7:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  logic             posted_valid;
  logic [7:0]       posted_address;
  logic [WIDTH-1:0] posted_data;
  logic             posted_done;

  logic             macro_enable;
  logic             macro_write;
  logic [7:0]       macro_address;
  logic [127:0]     macro_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]     macro_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic             forward;
  logic [WIDTH-1:0] forward_data;
  logic             read_done;
  logic             forward_done;
  logic [WIDTH-1:0] forward_data_done;
  logic [WIDTH-1:0] held_data;

  // port use
  assign posted_done = posted_valid && !read_enable;
  assign macro_enable = read_enable || posted_valid;
  assign macro_write = !read_enable && posted_valid;
  assign macro_address = read_enable ? read_address : posted_address;
  assign macro_write_data = {{(128 - WIDTH){1'b0}}, posted_data};

  fakeram_256x128 u_macro (
    .clk     (clock),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_data)
  );

  // posted write
  // a read takes the port first and the posted write waits, so a new write may only arrive when the
  // posted one leaves in the same cycle
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      posted_valid <= 1'b0;
    end else if (write_enable) begin
      posted_valid <= 1'b1;
    end else if (posted_done) begin
      posted_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (write_enable) begin
      posted_address <= write_address;
      posted_data <= write_data;
    end
  end

  // reads of a word in flight return the new data
  always_comb begin
    forward = 1'b0;
    forward_data = write_data;
    if (write_enable && write_address == read_address) begin
      forward = 1'b1;
    end else if (posted_valid && posted_address == read_address) begin
      forward = 1'b1;
      forward_data = posted_data;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable;
    end
  end

  always_ff @(posedge clock) begin
    if (read_enable) begin
      forward_done <= forward;
      forward_data_done <= forward_data;
    end
  end

  always_ff @(posedge clock) begin
    if (read_done) begin
      held_data <= read_data;
    end
  end

  always_comb begin
    read_data = held_data;
    if (read_done) begin
      read_data = forward_done ? forward_data_done : macro_data[WIDTH-1:0];
    end
  end


  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!(write_enable && posted_valid && read_enable))
        else $error("bre_sram_256x128: write while a posted write is blocked by a read");
    end
  end

endmodule

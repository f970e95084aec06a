module iwe_ram_1rw #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 128
) (
  input  logic                     clock,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] address,
  input  logic [WIDTH-1:0]         write_data,
  output logic [WIDTH-1:0]         read_data
);

  // any read data in any cycle
  (* anyseq *) logic [WIDTH-1:0] free_data;
  assign read_data = free_data;

endmodule

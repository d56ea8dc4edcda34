module jd_memory_port #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             read_valid,
  input  logic [7:0]       read_address,
  input  logic             write_valid,
  input  logic [7:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  output logic             pending,
  output logic             select,
  output logic             write,
  output logic             read,
  output logic [7:0]       address,
  output logic [WIDTH-1:0] wdata
);

  // a write that meets a read waits here for the next free cycle; the
  // sequencer issues no read to this memory while one waits
  logic [7:0]       pending_address;
  logic [WIDTH-1:0] pending_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= 1'b0;
      write <= 1'b0;
      read <= 1'b0;
      pending <= 1'b0;
    end
    else begin
      select <= read_valid || pending || write_valid;
      read <= read_valid;
      write <= !read_valid && (pending || write_valid);
      if (pending)
        pending <= read_valid || write_valid;
      else
        pending <= read_valid && write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid)
      address <= read_address;
    else if (pending)
      address <= pending_address;
    else if (write_valid)
      address <= write_address;

    if (pending && !read_valid)
      wdata <= pending_data;
    else if (write_valid && !read_valid)
      wdata <= write_data;

    if (write_valid && (read_valid || pending)) begin
      pending_address <= write_address;
      pending_data <= write_data;
    end
  end

endmodule

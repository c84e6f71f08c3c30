module source_access_probe (
  input logic       clk,
  input logic       write,
  input logic [5:0] write_address,
  input logic       read,
  input logic [5:0] read_address
);

  longint     writes = 0;
  longint     reads = 0;
  longint     same_edge = 0;
  longint     next_edge = 0;
  logic       last_write = 1'b0;
  logic [5:0] last_address;

  always @(posedge clk) begin
    if (write) begin
      writes++;
    end
    if (read) begin
      reads++;
    end
    if (write && read && write_address == read_address) begin
      same_edge++;
      $display("%m: word %0d read and written on one edge at %t", read_address, $realtime);
    end
    if (read && last_write && last_address == read_address) begin
      next_edge++;
    end
    last_write = write;
    last_address = write_address;
  end

  final begin
    $display("%m: %0d writes, %0d reads, %0d on one edge at one address, %0d reads on the edge after a write of the word",
             writes, reads, same_edge, next_edge);
  end

endmodule

bind fme_sram_source source_access_probe u_access_probe (
  .clk           (clk),
  .write         (write),
  .write_address (write_address),
  .read          (read),
  .read_address  (read_address)
);

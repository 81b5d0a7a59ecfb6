module trk_tb_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int errors;
  int accesses;
  int longest_wait;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 0;
    hwdata = '0;
    errors = 0;
    accesses = 0;
    longest_wait = 0;
  end

  // ONE TRANSFER
  // Driven and sampled on the falling edge, where the slave's outputs are
  // steady. An address phase is taken at the rising edge that follows a
  // cycle with hreadyout high, and the data phase ends likewise. An ERROR
  // response must show hresp in both of its cycles.
  task automatic address_phase(input logic [11:0] address, input bit write, input logic [2:0] size);
    hsel <= 1;
    haddr <= address;
    htrans <= NONSEQ;
    hwrite <= write;
    hsize <= size;
  endtask

  task automatic idle_phase();
    hsel <= 0;
    htrans <= IDLE;
    haddr <= '0;
    hwrite <= 0;
  endtask

  task automatic data_phase(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic resp);
    int waits;
    logic resp_before;
    hwdata <= write ? wdata : 32'd0;
    waits = 0;
    resp_before = 0;
    while (hreadyout !== 1'b1) begin
      resp_before = hresp;
      waits++;
      if (waits > 100000) begin
        $display("BENCH ERROR AHB access to 0x%03h never completed", address);
        errors++;
        break;
      end
      @(negedge hclk);
    end
    rdata = hrdata;
    resp = hresp;
    if (resp === 1'b1 && !(waits >= 1 && resp_before === 1'b1)) begin
      $display("BENCH ERROR AHB ERROR response to 0x%03h was not two cycles", address);
      errors++;
    end
    if (resp !== 1'b1 && waits > longest_wait)
      longest_wait = waits;
    accesses++;
  endtask

  task automatic transfer(input logic [11:0] address, input bit write, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output logic resp);
    @(negedge hclk);
    address_phase(address, write, size);
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    @(negedge hclk);
    idle_phase();
    data_phase(address, write, wdata, rdata, resp);
  endtask

  // Two transfers back to back: the second address phase overlaps the
  // first data phase.
  task automatic transfer_pair(input logic [11:0] first_address, input bit first_write, input logic [31:0] first_wdata,
                               input logic [11:0] second_address, input bit second_write, input logic [31:0] second_wdata,
                               output logic [31:0] first_rdata, output logic [31:0] second_rdata);
    logic resp;
    @(negedge hclk);
    address_phase(first_address, first_write, 3'd2);
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    @(negedge hclk);
    address_phase(second_address, second_write, 3'd2);
    hwdata <= first_write ? first_wdata : 32'd0;
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    first_rdata = hrdata;
    if (hresp !== 1'b0) begin
      $display("BENCH ERROR AHB first of a pair to 0x%03h got response %b", first_address, hresp);
      errors++;
    end
    @(negedge hclk);
    idle_phase();
    data_phase(second_address, second_write, second_wdata, second_rdata, resp);
    if (resp !== 1'b0) begin
      $display("BENCH ERROR AHB second of a pair to 0x%03h got response %b", second_address, resp);
      errors++;
    end
  endtask

  // Transfers in every cycle: each address phase overlaps the data phase of
  // the one before. Gives the read data, the response and the falling edge
  // at which each was sampled, half a cycle before its data phase ends.
  task automatic access_every_cycle(input logic [11:0] address [$], input bit write [$], input logic [31:0] wdata [$],
                                    output logic [31:0] rdata [$], output logic resp [$],
                                    output realtime sampled [$]);
    int next;
    int current;
    bit data_driven;
    rdata.delete();
    resp.delete();
    sampled.delete();
    next = 0;
    current = -1;
    data_driven = 0;
    @(negedge hclk);
    while (rdata.size() < address.size()) begin
      if (current >= 0 && !data_driven) begin
        hwdata <= write[current] ? wdata[current] : 32'd0;
        data_driven = 1;
      end
      if (hreadyout === 1'b1) begin
        if (current >= 0) begin
          rdata.push_back(hrdata);
          resp.push_back(hresp);
          sampled.push_back($realtime);
        end
        if (next < address.size()) begin
          address_phase(address[next], write[next], 3'd2);
          current = next;
          next++;
          data_driven = 0;
        end else begin
          idle_phase();
          current = -1;
        end
      end
      if (rdata.size() < address.size())
        @(negedge hclk);
    end
    accesses += address.size();
  endtask

  task automatic read_every_cycle(input logic [11:0] address, input int count, output logic [31:0] rdata [$],
                                  output logic resp [$], output realtime sampled [$]);
    logic [11:0] addresses [$];
    bit          writes [$];
    logic [31:0] wdata [$];
    for (int n = 0; n < count; n++) begin
      addresses.push_back(address);
      writes.push_back(0);
      wdata.push_back(32'd0);
    end
    access_every_cycle(addresses, writes, wdata, rdata, resp, sampled);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic resp;
    transfer(address, 1, 3'd2, data, rdata, resp);
    if (resp !== 1'b0) begin
      $display("BENCH ERROR AHB write 0x%03h got response %b", address, resp);
      errors++;
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic resp;
    transfer(address, 0, 3'd2, '0, data, resp);
    if (resp !== 1'b0) begin
      $display("BENCH ERROR AHB read 0x%03h got response %b", address, resp);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (value & mask)) begin
      $display("BENCH ERROR AHB read 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, value, mask);
      errors++;
    end
  endtask

endmodule

import dlur_tb_pkg::*;

module ahb_master (
  input  logic        clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        slave_ready,
  output logic        other_ready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  int last_wait_states = 0;
  int transfers = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = '0;
    other_ready = 1'b1;
  end

  // Inputs are driven and outputs read at the falling edge, so the values seen are those that the
  // slave samples or presents at the next rising edge.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output bit error, input bit now = 1'b0);
    bit error_first_cycle;
    int guard;

    if (!now)
      @(negedge clk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    guard = 0;
    while (hready !== 1'b1) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        fail($sformatf("ahb: address phase of 0x%03h never accepted", address));
        return;
      end
    end

    @(negedge clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? write_data : 32'h0;
    last_wait_states = 0;
    error_first_cycle = 1'b0;
    while (hready !== 1'b1) begin
      if (hresp === 1'b1)
        error_first_cycle = 1'b1;
      last_wait_states++;
      if (last_wait_states > 2000) begin
        fail($sformatf("ahb: data phase of 0x%03h never completed", address));
        return;
      end
      @(negedge clk);
    end
    read_data = hrdata;
    error = (hresp === 1'b1);
    if (error && !error_first_cycle)
      fail($sformatf("ahb: error response to 0x%03h without its first cycle (hreadyout low)", address));
    if (hresp === 1'bx)
      fail($sformatf("ahb: hresp unknown at 0x%03h", address));
    transfers++;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error, input bit now = 1'b0);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused, error, now);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error, input bit now = 1'b0);
    transfer(1'b0, address, 32'h0, data, error, now);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    write(address, data, error);
    if (error)
      fail($sformatf("ahb: write to 0x%03h answered ERROR", address));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    bit error;
    read(address, data, error);
    if (error)
      fail($sformatf("ahb: read of 0x%03h answered ERROR", address));
  endtask

  task automatic write_ok_now(input logic [11:0] address, input logic [31:0] data);
    bit error;
    write(address, data, error, 1'b1);
    if (error)
      fail($sformatf("ahb: write to 0x%03h answered ERROR", address));
  endtask

  task automatic read_now(input logic [11:0] address, output logic [31:0] data);
    bit error;
    read(address, data, error, 1'b1);
    if (error)
      fail($sformatf("ahb: read of 0x%03h answered ERROR", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_ok(address, data);
    expect_equal($sformatf("ahb: read of 0x%03h", address), longint'(data & mask), longint'(expected & mask));
  endtask

  // address phases back to back as an incrementing burst, each data phase in the next one's cycle; the read
  // data of every phase is returned, and every data phase must end OKAY
  task automatic run_phases(input ahb_phase_t phases [$], output logic [31:0] read_data [$]);
    int guard;
    read_data.delete();
    @(negedge clk);
    for (int i = 0; i <= phases.size(); i++) begin
      if (i < phases.size()) begin
        hsel = phases[i].select;
        htrans = phases[i].trans;
        hwrite = phases[i].write;
        haddr = phases[i].address;
        hsize = phases[i].size;
        hburst = 3'b001;
      end
      else begin
        hsel = 1'b0;
        htrans = TRANS_IDLE;
        hwrite = 1'b0;
        hsize = 3'b010;
        hburst = 3'b000;
      end
      hwdata = i > 0 && phases[i - 1].write ? phases[i - 1].data : 32'h0;
      guard = 0;
      while (hready !== 1'b1 && guard < 2000) begin
        @(negedge clk);
        guard++;
      end
      if (i > 0) begin
        read_data.push_back(hrdata);
        if (hresp !== 1'b0 || guard != 0)
          fail($sformatf("ahb: burst phase %0d at 0x%03h answered %0d wait states, hresp %b", i - 1,
                         phases[i - 1].address, guard, hresp));
      end
      @(negedge clk);
    end
    transfers += phases.size();
  endtask

  // Another slave's data phase holds hready low under this address phase, which must not be taken until
  // hready rises. The slave is not selected in those cycles, so it answers OKAY with no wait.
  task automatic write_behind_wait(input logic [11:0] address, input logic [31:0] data, input int waits,
                                   output bit error);
    @(negedge clk);
    other_ready = 1'b0;
    hsel = 1'b1;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = 1'b1;
    repeat (waits) begin
      @(negedge clk);
      check_count++;
      if (slave_ready !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("ahb: slave answered the address phase of 0x%03h while hready was low", address));
    end
    other_ready = 1'b1;
    write(address, data, error, 1'b1);
  endtask

  // two transfers with the second address phase in the first one's data phase
  task automatic write_then_read(input logic [11:0] write_address, input logic [31:0] data,
                                 input logic [11:0] read_address, output logic [31:0] read_data);
    int guard;
    @(negedge clk);
    hsel = 1'b1;
    haddr = write_address;
    htrans = 2'b10;
    hwrite = 1'b1;
    guard = 0;
    while (hready !== 1'b1 && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    @(negedge clk);
    haddr = read_address;
    hwrite = 1'b0;
    hwdata = data;
    guard = 0;
    while (hready !== 1'b1 && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    if (hresp === 1'b1)
      fail($sformatf("ahb: pipelined write to 0x%03h answered ERROR", write_address));
    @(negedge clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0;
    guard = 0;
    while (hready !== 1'b1 && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    read_data = hrdata;
    if (hresp === 1'b1)
      fail($sformatf("ahb: pipelined read of 0x%03h answered ERROR", read_address));
    if (guard >= 2000)
      fail("ahb: pipelined transfer never completed");
    transfers += 2;
  endtask

endmodule

// ============================================================================
// ktr_axi_if.sv : AXI4-Lite master for the register file
// ============================================================================

interface ktr_axi_if (
  input logic aclk,
  input logic aresetn
);

  timeunit 1ns;
  timeprecision 1ps;

  logic        awvalid;
  logic        awready;
  logic [11:0] awaddr;
  logic        wvalid;
  logic        wready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        bvalid;
  logic        bready;
  logic [1:0]  bresp;
  logic        arvalid;
  logic        arready;
  logic [11:0] araddr;
  logic        rvalid;
  logic        rready;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  // Set by the bench
  real period_ns = 2.0;
  int  timeout   = 4000;

  // Handshake edges of the last access, counted in aclk edges
  int unsigned edge_count = 0;
  int unsigned aw_edge;
  int unsigned w_edge;
  int unsigned ar_edge;

  // Faults seen by the master
  int          timeouts        = 0;
  int          protocol_errors = 0;
  string       last_error      = "";

  always @(posedge aclk)
    edge_count <= edge_count + 1;

  function automatic void idle();
    awvalid = 1'b0;
    awaddr  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b0;
    arvalid = 1'b0;
    araddr  = '0;
    rready  = 1'b0;
  endfunction

  // Inputs change a quarter period after the rising edge and outputs are
  // read at three quarters. Both points fall on clk falling edges, where the
  // bench changes its other inputs, so they add no time steps.
  task automatic to_drive_point();
    @(posedge aclk);
    #(period_ns / 4);
  endtask

  task automatic drive_to_sample();
    #(period_ns / 2);
  endtask

  task automatic sample_to_drive();
    #(period_ns / 2);
  endtask

  // --------------------------------------------------------------------------
  // Write with separate channel delays (aclk cycles)
  // --------------------------------------------------------------------------

  // An access that finds aresetn low stops and returns ok = 0 when
  // abort_in_reset is set, else it waits for the slave.
  task automatic run_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                           input int aw_delay, input int w_delay, input int b_delay,
                           input bit abort_in_reset, output bit [1:0] resp, output bit ok);
    bit aw_done;
    bit w_done;
    bit b_done;
    int cycles;
    aw_done = 1'b0;
    w_done  = 1'b0;
    b_done  = 1'b0;
    cycles  = 0;
    resp    = 2'b11;
    ok      = 1'b0;
    to_drive_point();
    forever begin
      if (!aw_done && cycles >= aw_delay) begin
        awvalid = 1'b1;
        awaddr  = addr;
      end
      if (!w_done && cycles >= w_delay) begin
        wvalid = 1'b1;
        wdata  = data;
        wstrb  = strb;
      end
      bready = (aw_done && w_done && cycles >= b_delay);
      drive_to_sample();
      if (abort_in_reset && aresetn !== 1'b1) begin
        sample_to_drive();
        idle();
        return;
      end
      if (awvalid === 1'b1 && awready === 1'b1) begin
        aw_done = 1'b1;
        aw_edge = edge_count + 1;
      end
      if (wvalid === 1'b1 && wready === 1'b1) begin
        w_done = 1'b1;
        w_edge = edge_count + 1;
      end
      if (bvalid === 1'b1 && bready === 1'b1) begin
        b_done = 1'b1;
        resp   = bresp;
      end
      if (bvalid === 1'b1 && !(aw_done && w_done)) begin
        protocol_errors++;
        last_error = $sformatf("write response to 0x%03h before address and data", addr);
      end
      sample_to_drive();
      if (aw_done)
        awvalid = 1'b0;
      if (w_done)
        wvalid = 1'b0;
      if (b_done) begin
        bready = 1'b0;
        ok     = 1'b1;
        return;
      end
      cycles++;
      if (cycles > timeout) begin
        timeouts++;
        last_error = $sformatf("write to 0x%03h got no response", addr);
        idle();
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  task automatic run_read(input bit [11:0] addr, input int r_delay, input bit abort_in_reset,
                          output bit [31:0] data, output bit [1:0] resp, output bit ok);
    bit ar_done;
    bit r_done;
    int cycles;
    ar_done = 1'b0;
    r_done  = 1'b0;
    cycles  = 0;
    data    = '0;
    resp    = 2'b11;
    ok      = 1'b0;
    to_drive_point();
    forever begin
      if (!ar_done) begin
        arvalid = 1'b1;
        araddr  = addr;
      end
      rready = (ar_done && cycles >= r_delay);
      drive_to_sample();
      if (abort_in_reset && aresetn !== 1'b1) begin
        sample_to_drive();
        idle();
        return;
      end
      if (arvalid === 1'b1 && arready === 1'b1) begin
        ar_done = 1'b1;
        ar_edge = edge_count + 1;
      end
      if (rvalid === 1'b1 && rready === 1'b1) begin
        r_done = 1'b1;
        data   = rdata;
        resp   = rresp;
      end
      if (rvalid === 1'b1 && !ar_done) begin
        protocol_errors++;
        last_error = $sformatf("read data from 0x%03h before its address", addr);
      end
      sample_to_drive();
      if (ar_done)
        arvalid = 1'b0;
      if (r_done) begin
        rready = 1'b0;
        ok     = 1'b1;
        return;
      end
      cycles++;
      if (cycles > timeout) begin
        timeouts++;
        last_error = $sformatf("read from 0x%03h got no data", addr);
        idle();
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Channel servers
  // --------------------------------------------------------------------------

  // One process runs the write channels and one the read channels, so that
  // the access code exists once however many places call it. A caller queues
  // its request and waits for its ticket. The callers wait on one shared
  // event, because a separate condition at each call would be evaluated
  // by Verilator in every time step.
  typedef struct {
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    int        aw_delay;
    int        w_delay;
    int        response_delay;
    bit        abort_in_reset;
  } request_t;

  request_t    write_requests [$];
  request_t    read_requests  [$];
  int unsigned write_issued = 0;
  int unsigned write_served = 0;
  int unsigned read_issued  = 0;
  int unsigned read_served  = 0;
  event        write_done;
  event        read_done;
  bit [1:0]    write_result_resp;
  bit          write_result_ok;
  bit [31:0]   read_result_data;
  bit [1:0]    read_result_resp;
  bit          read_result_ok;

  initial begin : write_server
    request_t request;
    forever begin
      wait (write_issued != write_served);
      request = write_requests.pop_front();
      run_write(request.addr, request.data, request.strb, request.aw_delay, request.w_delay,
                request.response_delay, request.abort_in_reset, write_result_resp, write_result_ok);
      write_served++;
      -> write_done;
    end
  end

  initial begin : read_server
    request_t request;
    forever begin
      wait (read_issued != read_served);
      request = read_requests.pop_front();
      run_read(request.addr, request.response_delay, request.abort_in_reset, read_result_data,
               read_result_resp, read_result_ok);
      read_served++;
      -> read_done;
    end
  end

  // Queue an access and return its ticket at once
  function automatic int unsigned post_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb,
                                             int aw_delay, int w_delay, int b_delay,
                                             bit abort_in_reset);
    request_t request;
    request.addr           = addr;
    request.data           = data;
    request.strb           = strb;
    request.aw_delay       = aw_delay;
    request.w_delay        = w_delay;
    request.response_delay = b_delay;
    request.abort_in_reset = abort_in_reset;
    write_requests.push_back(request);
    write_issued++;
    return write_issued;
  endfunction

  function automatic int unsigned post_read(bit [11:0] addr, int r_delay, bit abort_in_reset);
    request_t request;
    request.addr           = addr;
    request.data           = '0;
    request.strb           = '0;
    request.aw_delay       = 0;
    request.w_delay        = 0;
    request.response_delay = r_delay;
    request.abort_in_reset = abort_in_reset;
    read_requests.push_back(request);
    read_issued++;
    return read_issued;
  endfunction

  task automatic wait_write(input int unsigned ticket, output bit [1:0] resp, output bit ok);
    while (write_served != ticket)
      @(write_done);
    resp = write_result_resp;
    ok   = write_result_ok;
  endtask

  task automatic wait_read(input int unsigned ticket, output bit [31:0] data, output bit [1:0] resp,
                           output bit ok);
    while (read_served != ticket)
      @(read_done);
    data = read_result_data;
    resp = read_result_resp;
    ok   = read_result_ok;
  endtask

  task automatic write_ex(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                          input int aw_delay, input int w_delay, input int b_delay,
                          input bit abort_in_reset, output bit [1:0] resp, output bit ok);
    wait_write(post_write(addr, data, strb, aw_delay, w_delay, b_delay, abort_in_reset), resp, ok);
  endtask

  task automatic read_ex(input bit [11:0] addr, input int r_delay, input bit abort_in_reset,
                         output bit [31:0] data, output bit [1:0] resp, output bit ok);
    wait_read(post_read(addr, r_delay, abort_in_reset), data, resp, ok);
  endtask

  task automatic write(input bit [11:0] addr, input bit [31:0] data, output bit [1:0] resp);
    bit ok;
    write_ex(addr, data, 4'hf, 0, 0, 0, 1'b0, resp, ok);
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
    bit ok;
    read_ex(addr, 0, 1'b0, data, resp, ok);
  endtask

endinterface

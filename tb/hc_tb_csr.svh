// REGISTER PORT MASTER

typedef enum int {
  ORDER_TOGETHER,
  ORDER_ADDRESS_FIRST,
  ORDER_DATA_FIRST
} write_order_e;

typedef struct {
  bit write;
  logic [7:0] address;
  logic [31:0] data;
  logic [3:0] strobe;
  write_order_e order;
  int gap;            // csr_clk cycles between the two halves of a write
  int response_delay; // csr_clk cycles before bready or rready
  int id;
} csr_op_t;

// Latest cycle after its beat was sent at which an error can still add to a
// count. A count clear taken less than this after a beat may come before or
// after the beat's add.
localparam int COUNT_ADD_DELAY = 64;

// Drives after a csr_clk edge and judges the handshakes at the next one. The
// edges are found from csr_phase, which toggles after every csr_clk edge.
class hc_csr_master;
  csr_op_t write_queue [$];
  csr_op_t read_queue [$];
  bit eager;                      // offer the next transfer before the response
  bit blocked;                    // no new transfer while the register reset is asserted

  bit write_active;
  csr_op_t write_op;
  bit address_done;
  bit data_done;
  bit address_offered;
  bit data_offered;
  int gap_left;
  int bready_left;
  longint address_edge;
  longint data_edge;
  bit early_write;
  longint last_b_edge;

  bit read_active;
  csr_op_t read_op;
  bit read_address_done;
  int rready_left;
  longint read_address_edge;
  bit early_read;
  longint last_r_edge;

  logic awvalid;
  logic [7:0] awaddr;
  logic wvalid;
  logic [31:0] wdata;
  logic [3:0] wstrb;
  logic bready;
  logic arvalid;
  logic [7:0] araddr;
  logic rready;

  logic seen_awready;
  logic seen_wready;
  logic seen_bvalid;
  logic [1:0] seen_bresp;
  logic seen_arready;
  logic seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0] seen_rresp;
  bit bvalid_held;
  bit rvalid_held;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;

  longint ignore_until;
  longint csr_edges;
  int next_id;

  bit result_done [int];
  bit result_dropped [int];
  logic [31:0] result_data [int];
  logic [1:0] result_resp [int];
  longint result_edge [int];
  longint result_accept [int];

  logic [31:0] control_before;
  longint control_change_edge;

  hc_register_map registers;

  function new(hc_register_map registers);
    this.registers = registers;
    eager = 0;
    blocked = 0;
    next_id = 1;
    csr_edges = 0;
    ignore_until = 64'd1 << 40;
    control_before = CONTROL_RESET;
    control_change_edge = -1;
    clear();
  endfunction

  function void clear();
    write_active = 0;
    address_done = 0;
    data_done = 0;
    address_offered = 0;
    data_offered = 0;
    gap_left = 0;
    bready_left = 0;
    address_edge = -1;
    data_edge = -1;
    early_write = 0;
    last_b_edge = -1;
    read_active = 0;
    read_address_done = 0;
    rready_left = 0;
    read_address_edge = -1;
    early_read = 0;
    last_r_edge = -1;
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
    seen_awready = 1'b0;
    seen_wready = 1'b0;
    seen_bvalid = 1'b0;
    seen_bresp = '0;
    seen_arready = 1'b0;
    seen_rvalid = 1'b0;
    seen_rdata = '0;
    seen_rresp = '0;
    bvalid_held = 0;
    rvalid_held = 0;
    held_bresp = '0;
    held_rdata = '0;
  endfunction

  function int push_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                          write_order_e order = ORDER_TOGETHER, int gap = 0, int response_delay = 0);
    csr_op_t op;
    op.write = 1;
    op.address = address;
    op.data = data;
    op.strobe = strobe;
    op.order = order;
    op.gap = gap;
    op.response_delay = response_delay;
    op.id = next_id++;
    write_queue.push_back(op);
    return op.id;
  endfunction

  function int push_read(logic [7:0] address, int response_delay = 0);
    csr_op_t op;
    op.write = 0;
    op.address = address;
    op.data = '0;
    op.strobe = '0;
    op.order = ORDER_TOGETHER;
    op.gap = 0;
    op.response_delay = response_delay;
    op.id = next_id++;
    read_queue.push_back(op);
    return op.id;
  endfunction

  function bit idle();
    return write_queue.size() == 0 && read_queue.size() == 0 && !write_active && !read_active;
  endfunction

  // A register reset drops every transfer in progress. The master is reset
  // with the register domain, so the transfers it has not offered yet go too,
  // and none of them can land after the reset.
  function void drop_all(longint at_edge);
    if (write_active)
      result_dropped[write_op.id] = 1;
    if (read_active)
      result_dropped[read_op.id] = 1;
    foreach (write_queue[i])
      result_dropped[write_queue[i].id] = 1;
    foreach (read_queue[i])
      result_dropped[read_queue[i].id] = 1;
    write_queue.delete();
    read_queue.delete();
    clear();
    ignore_until = at_edge + 8;
  endfunction

  function void sample(logic awready, logic wready, logic bvalid, logic [1:0] bresp, logic arready,
                       logic rvalid, logic [31:0] rdata, logic [1:0] rresp);
    seen_awready = awready;
    seen_wready = wready;
    seen_bvalid = bvalid;
    seen_bresp = bresp;
    seen_arready = arready;
    seen_rvalid = rvalid;
    seen_rdata = rdata;
    seen_rresp = rresp;
  endfunction

  // A write of CONTROL that has not answered may already be in the register.
  function logic [31:0] pending_control();
    logic [31:0] mask;
    if (!write_active || {write_op.address[7:2], 2'b00} != REG_CONTROL)
      return registers.control;
    for (int i = 0; i < 4; i++)
      mask[i*8 +: 8] = {8{write_op.strobe[i]}};
    return ((registers.control & ~mask) | (write_op.data & mask)) & CONTROL_MASK;
  endfunction

  function void check_read(csr_op_t op, logic [31:0] data, logic [1:0] resp);
    logic [31:0] expected;
    logic [1:0] expected_resp;
    logic [7:0] word;
    registers.read(op.address, expected, expected_resp);
    word = {op.address[7:2], 2'b00};
    if (resp != expected_resp) begin
      bench_fail($sformatf("register read of %h answered resp %0d, expected %0d", op.address, resp, expected_resp));
      return;
    end
    case (word)
      REG_ID:
        if (data != expected)
          bench_fail($sformatf("ID reads %h, expected %h", data, expected));
      REG_CONTROL:
        if (data != expected && !(data == control_before && control_change_edge >= result_accept[op.id])
            && !(data == pending_control()))
          bench_fail($sformatf("CONTROL reads %h, expected %h", data, expected));
      REG_STATUS:
        if (data[31:29] != 0 || data[23:21] != 0 || data[15:9] != 0 || data[8:0] > 256 || data[20:16] > 16
            || data[28:24] > 16)
          bench_fail($sformatf("STATUS reads %h, outside its fields", data));
      REG_CORRECTED, REG_UNCORRECTED:
        if (data[31:8] != 0)
          bench_fail($sformatf("count register %h reads %h, bits 31:8 set", op.address, data));
      REG_OVERFLOW:
        if (data[31:2] != 0)
          bench_fail($sformatf("OVERFLOW reads %h, bits 31:2 set", data));
      default:
        if (data != 0)
          bench_fail($sformatf("unmapped register %h reads %h, expected 0", op.address, data));
    endcase
  endfunction

  function void finish_write(longint at_edge, logic [1:0] resp);
    logic [1:0] expected;
    logic [7:0] word;
    logic [31:0] previous;
    previous = registers.control;
    word = {write_op.address[7:2], 2'b00};
    expected = registers.write(write_op.address, write_op.data, write_op.strobe,
                               (address_edge > data_edge ? address_edge : data_edge) - COUNT_ADD_DELAY);
    if (registers.control != previous) begin
      control_before = previous;
      control_change_edge = at_edge;
    end
    // Only an unmapped address is named SLVERR; a read-only register may answer either.
    if (word == REG_ID || word == REG_STATUS) begin
      if (resp != RESP_OKAY && resp != RESP_SLVERR)
        bench_fail($sformatf("write of read-only register %h answered resp %0d", write_op.address, resp));
    end else if (resp != expected) begin
      bench_fail($sformatf("register write of %h answered resp %0d, expected %0d", write_op.address, resp,
                           expected));
    end
    result_done[write_op.id] = 1;
    result_resp[write_op.id] = resp;
    result_edge[write_op.id] = at_edge;
    write_active = 0;
    last_b_edge = at_edge;
  endfunction

  // Called at the first drive after each csr_clk edge.
  function void csr_edge(longint at_edge);
    bit address_handshake;
    bit data_handshake;
    bit b_handshake;
    bit ar_handshake;
    bit r_handshake;
    bit responses_judged;
    csr_edges++;
    responses_judged = at_edge > ignore_until;
    address_handshake = awvalid && seen_awready;
    data_handshake = wvalid && seen_wready;
    b_handshake = seen_bvalid && bready;
    ar_handshake = arvalid && seen_arready;
    r_handshake = seen_rvalid && rready;

    // WRITE RESPONSE CHANNEL
    if (responses_judged) begin
      if (bvalid_held && (!seen_bvalid || seen_bresp != held_bresp))
        bench_fail("csr_bvalid or csr_bresp changed before csr_bready");
      if (seen_bvalid && !(write_active && address_done && data_done))
        bench_fail("csr_bvalid with no write address and data taken");
      if (rvalid_held && (!seen_rvalid || seen_rdata != held_rdata))
        bench_fail("csr_rvalid or csr_rdata changed before csr_rready");
      if (seen_rvalid && !(read_active && read_address_done))
        bench_fail("csr_rvalid with no read address taken");
    end
    bvalid_held = seen_bvalid && !bready && responses_judged;
    held_bresp = seen_bresp;
    rvalid_held = seen_rvalid && !rready && responses_judged;
    held_rdata = seen_rdata;

    if (early_write && (address_handshake || data_handshake))
      bench_fail("register port took a second write before the first response was accepted");
    if (early_read && ar_handshake)
      bench_fail("register port took a second read before the first response was accepted");

    if (write_active && !early_write) begin
      if (address_handshake) begin
        address_done = 1;
        address_edge = at_edge;
        result_accept[write_op.id] = at_edge;
      end
      if (data_handshake) begin
        data_done = 1;
        data_edge = at_edge;
      end
    end
    if (b_handshake && responses_judged && write_active && address_done && data_done)
      finish_write(at_edge, seen_bresp);

    if (read_active && !early_read && ar_handshake) begin
      read_address_done = 1;
      read_address_edge = at_edge;
      result_accept[read_op.id] = at_edge;
    end
    if (r_handshake && responses_judged && read_active && read_address_done) begin
      check_read(read_op, seen_rdata, seen_rresp);
      result_done[read_op.id] = 1;
      result_data[read_op.id] = seen_rdata;
      result_resp[read_op.id] = seen_rresp;
      result_edge[read_op.id] = at_edge;
      read_active = 0;
      last_r_edge = at_edge;
    end
    early_write = 0;
    early_read = 0;

    // NEXT WRITE
    if (write_active) begin
      if (write_op.order == ORDER_ADDRESS_FIRST && address_done && !data_offered) begin
        if (gap_left == 0)
          data_offered = 1;
        else
          gap_left--;
      end
      if (write_op.order == ORDER_DATA_FIRST && !address_offered) begin
        if (gap_left == 0)
          address_offered = 1;
        else
          gap_left--;
      end
      if (address_done && data_done && bready_left > 0)
        bready_left--;
    end
    if (!write_active && !blocked && write_queue.size() != 0) begin
      write_op = write_queue.pop_front();
      write_active = 1;
      address_done = 0;
      data_done = 0;
      address_offered = write_op.order != ORDER_DATA_FIRST;
      data_offered = write_op.order != ORDER_ADDRESS_FIRST;
      gap_left = write_op.gap;
      bready_left = write_op.response_delay;
    end
    awvalid = write_active && address_offered && !address_done;
    wvalid = write_active && data_offered && !data_done;
    awaddr = write_active ? write_op.address : 8'($urandom());
    wdata = write_active ? write_op.data : $urandom();
    wstrb = write_active ? write_op.strobe : 4'($urandom());
    bready = write_active && address_done && data_done && bready_left == 0;
    if (eager && write_active && address_done && data_done && write_queue.size() != 0) begin
      early_write = 1;
      awvalid = 1'b1;
      wvalid = 1'b1;
      awaddr = write_queue[0].address;
      wdata = write_queue[0].data;
      wstrb = write_queue[0].strobe;
    end

    // NEXT READ
    if (read_active && read_address_done && rready_left > 0)
      rready_left--;
    if (!read_active && !blocked && read_queue.size() != 0) begin
      read_op = read_queue.pop_front();
      read_active = 1;
      read_address_done = 0;
      rready_left = read_op.response_delay;
    end
    arvalid = read_active && !read_address_done;
    araddr = read_active ? read_op.address : 8'($urandom());
    rready = read_active && read_address_done && rready_left == 0;
    if (eager && read_active && read_address_done && read_queue.size() != 0) begin
      early_read = 1;
      arvalid = 1'b1;
      araddr = read_queue[0].address;
    end
  endfunction
endclass

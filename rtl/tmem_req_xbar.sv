// Request crossbar from the four access ports to the eight bank request registers.
module tmem_req_xbar
  import tmem_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                  // top reset register
  input  logic ready_enable,           // second reset stage
  input  logic scan_en,

  // ACCESS PORTS
  input  logic [PORTS-1:0] req_valid,
  output logic [PORTS-1:0] req_ready,
  input  logic [PORTS*4-1:0] req_op,
  input  logic [PORTS*ADDR_WIDTH-1:0] req_addr,
  input  logic [PORTS*$clog2(FIELDS)-1:0] req_field,
  input  logic [PORTS*2-1:0] req_component,
  input  logic [PORTS*DATA_WIDTH-1:0] req_data,
  input  logic [PORTS*MASK_WIDTH-1:0] req_mask,
  input  logic [PORTS*TAG_WIDTH-1:0] req_tag,

  // BANK REQUEST REGISTERS
  output logic [BANKS-1:0] bank_req_valid,
  output logic [BANKS-1:0][3:0] bank_req_op,
  output logic [BANKS-1:0][WORD_WIDTH-1:0] bank_req_word,
  output logic [BANKS-1:0][1:0] bank_req_format,
  output logic [BANKS-1:0][1:0] bank_req_component,
  output logic [BANKS-1:0][DATA_WIDTH-1:0] bank_req_data,
  output logic [BANKS-1:0][MASK_WIDTH-1:0] bank_req_mask,

  // RETURN METADATA, ISSUED AT EDGE A1
  output logic [PORTS-1:0] issue_response,
  output logic [PORTS-1:0] issue_acknowledge,     // the response is a store acknowledgement
  output logic [PORTS-1:0][$clog2(BANKS)-1:0] issue_bank,
  output logic [PORTS-1:0][TAG_WIDTH-1:0] issue_tag
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int FIELD_BITS = $clog2(FIELDS);
  localparam int SLOTS = 2;
  localparam int FORMAT_TABLE_LSB = 16;     // field formats in configuration data bits 31:16

  typedef struct packed {
    logic [3:0] op;
    logic [WORD_WIDTH-1:0] word;
    logic [1:0] format;
    logic [1:0] component;
    logic [DATA_WIDTH-1:0] data;
    logic [MASK_WIDTH-1:0] mask;
  } bank_request_t;

  typedef struct packed {
    bank_request_t request;
    logic [BANK_BITS-1:0] bank;
    logic [TAG_WIDTH-1:0] tag;
  } skid_entry_t;

  localparam int REQUEST_BITS = $bits(bank_request_t);

  // ROUND ROBIN PICK
  // The pick starts at the pointer and wraps, so the lowest offset from the pointer wins.
  function automatic logic [PORTS-1:0] round_robin(input logic [PORTS-1:0] candidates, input logic [1:0] pointer);
    logic [PORTS-1:0] grant;
    logic [1:0] port;
    grant = '0;
    for (int offset = PORTS - 1; offset >= 0; offset--) begin
      port = pointer + 2'(offset);
      if (candidates[port]) begin
        grant = PORTS'(1) << port;
      end
    end
    return grant;
  endfunction

  // CONFIGURATION
  logic [SPLIT_WIDTH-1:0] split;
  logic [FIELDS-1:0][1:0] field_format;
  logic [PORTS-1:0] config_write;
  logic [PORTS-1:0][SPLIT_WIDTH-1:0] config_split;
  logic [PORTS-1:0][2*FIELDS-1:0] config_formats;

  tmem_cfg u_cfg (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .config_write(config_write),
    .config_split(config_split),
    .config_formats(config_formats),
    .split(split),
    .field_format(field_format)
  );

  // ACCEPTANCE
  logic [PORTS-1:0] ready_q;
  logic [PORTS-1:0] accept;
  logic [PORTS-1:0] push;
  logic [PORTS-1:0] pop;
  skid_entry_t [PORTS-1:0] incoming;
  skid_entry_t [PORTS-1:0] head;
  logic [PORTS-1:0] head_valid;

  assign req_ready = ready_q & {PORTS{rst_n & ready_enable}};

  for (genvar port = 0; port < PORTS; port++) begin : gen_port
    logic [3:0] op;
    logic [ADDR_WIDTH-1:0] addr;
    logic [FIELD_BITS-1:0] field;
    logic below_split;
    logic image;
    logic formatted;

    assign op = req_op[4*port +: 4];
    assign addr = req_addr[ADDR_WIDTH*port +: ADDR_WIDTH];
    assign field = req_field[FIELD_BITS*port +: FIELD_BITS];

    // Configuration and reserved ops are consumed here and take no skid entry.
    assign accept[port] = req_valid[port] & req_ready[port];
    assign push[port] = accept[port] & ((op == OP_LOAD) | (op == OP_STORE) | is_atomic(op));
    assign config_write[port] = accept[port] & (op == OP_CONFIG);
    assign config_split[port] = req_data[DATA_WIDTH*port +: SPLIT_WIDTH];
    assign config_formats[port] = req_data[DATA_WIDTH*port + FORMAT_TABLE_LSB +: 2*FIELDS];

    // FORMAT LOOKUP
    // The split compare is kept in three groups so that mapping cannot fold it into one ripple chain
    // behind the late address. A split of 2048 or more covers every address.
    (* keep *) logic [2:0] group_less;
    (* keep *) logic [2:1] group_equal;

    assign group_less[0] = addr[3:0] < split[3:0];
    assign group_less[1] = addr[7:4] < split[7:4];
    assign group_less[2] = addr[10:8] < split[10:8];
    assign group_equal[1] = addr[7:4] == split[7:4];
    assign group_equal[2] = addr[10:8] == split[10:8];

    assign below_split = group_less[2] | (group_equal[2] & (group_less[1] | (group_equal[1] & group_less[0])));
    assign image = (split >= SPLIT_WIDTH'(SPLIT_MAX)) | below_split;
    assign formatted = (op == OP_LOAD) | (op == OP_STORE);

    assign incoming[port].request.op = op;
    assign incoming[port].request.word = addr[ADDR_WIDTH-1:BANK_BITS];
    assign incoming[port].request.format = (formatted & image) ? field_format[field] : FORMAT_RAW;
    assign incoming[port].request.component = req_component[2*port +: 2];
    assign incoming[port].request.data = req_data[DATA_WIDTH*port +: DATA_WIDTH];
    assign incoming[port].request.mask = req_mask[MASK_WIDTH*port +: MASK_WIDTH];
    assign incoming[port].bank = addr[BANK_BITS-1:0];
    assign incoming[port].tag = req_tag[TAG_WIDTH*port +: TAG_WIDTH];

    // SKID BUFFER CONTROL
    logic [1:0] count;
    logic [1:0] count_next;
    logic write_slot;
    logic read_slot;
    logic ready;

    always_comb begin
      count_next = count;
      if (push[port] & ~pop[port]) begin
        count_next = count + 2'd1;
      end
      if (pop[port] & ~push[port]) begin
        count_next = count - 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        write_slot <= 1'b0;
        read_slot <= 1'b0;
        ready <= 1'b1;
      end else begin
        count <= count_next;
        write_slot <= write_slot ^ push[port];
        read_slot <= read_slot ^ pop[port];
        ready <= count_next != 2'd2;
      end
    end

    assign ready_q[port] = ready;
    assign head_valid[port] = count != 2'd0;

    // SKID BUFFER ENTRIES
    skid_entry_t [SLOTS-1:0] stored;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
      logic entry_clk;
      skid_entry_t entry;

      tmem_clock_gate u_entry_gate (
        .clk(clk),
        .enable(push[port] & (write_slot == 1'(slot))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= incoming[port];
      end

      assign stored[slot] = entry;
    end

    assign head[port] = stored[read_slot];
  end

  // HEAD FIELDS
  logic [PORTS-1:0][BANK_BITS-1:0] head_bank;
  logic [PORTS-1:0][REQUEST_BITS-1:0] head_request;
  logic [PORTS-1:0][BANKS-1:0] grants;    // winner bits by port

  for (genvar port = 0; port < PORTS; port++) begin : gen_head
    assign head_bank[port] = head[port].bank;
    assign head_request[port] = head[port].request;
    assign pop[port] = |grants[port];
  end

  // BANK ARBITRATION AND REQUEST REGISTERS, EDGE A1
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic [PORTS-1:0] candidates;
    logic [PORTS-1:0] winner;
    logic [1:0] pointer;
    logic [1:0] pointer_next;
    logic [REQUEST_BITS-1:0] selected;
    logic request_clk;
    bank_request_t request;
    logic valid;

    for (genvar port = 0; port < PORTS; port++) begin : gen_candidate
      assign candidates[port] = head_valid[port] & (head_bank[port] == BANK_BITS'(bank));
      assign grants[port][bank] = winner[port];
    end

    assign winner = round_robin(candidates, pointer);

    always_comb begin
      pointer_next = pointer;
      for (int port = 0; port < PORTS; port++) begin
        if (winner[port]) begin
          pointer_next = 2'(port + 1);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer <= '0;
      end else begin
        pointer <= pointer_next;
      end
    end

    always_comb begin
      selected = '0;
      for (int port = 0; port < PORTS; port++) begin
        selected = selected | ({REQUEST_BITS{winner[port]}} & head_request[port]);
      end
    end

    tmem_clock_gate u_request_gate (
      .clk(clk),
      .enable(|candidates),
      .test_enable(scan_en),
      .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk) begin
      request <= selected;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= |candidates;
      end
    end

    assign bank_req_valid[bank] = valid;
    assign bank_req_op[bank] = request.op;
    assign bank_req_word[bank] = request.word;
    assign bank_req_format[bank] = request.format;
    assign bank_req_component[bank] = request.component;
    assign bank_req_data[bank] = request.data;
    assign bank_req_mask[bank] = request.mask;
  end

  // RETURN METADATA
  for (genvar port = 0; port < PORTS; port++) begin : gen_issue
    // Loads and atomics return data; a store returns an acknowledgement in the same slot, so that a
    // sender can wait for its stores before it releases a quad or passes a barrier.
    assign issue_response[port] = pop[port] & ((head[port].request.op == OP_LOAD) | (head[port].request.op == OP_STORE)
                                               | is_atomic(head[port].request.op));
    assign issue_acknowledge[port] = head[port].request.op == OP_STORE;
    assign issue_bank[port] = head[port].bank;
    assign issue_tag[port] = head[port].tag;
  end

endmodule

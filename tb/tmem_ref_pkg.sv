// Cycle-accurate reference model of the tile memory and its ordering scoreboard.
package tmem_ref_pkg;
  import tmem_pkg::*;

  // STIMULUS RECORDS
  typedef struct packed {
    logic [3:0] op;
    logic [10:0] addr;
    logic [2:0] field;
    logic [1:0] component;
    logic [127:0] data;
    logic [15:0] mask;
    logic [7:0] tag;
  } request_t;

  typedef struct packed {
    logic [11:0] position;
    logic [15:0] sequence_number;
    logic [1:0] group;
    logic [7:0] tag;
  } check_t;

  typedef struct {
    bit rst_n;
    bit [3:0] req_valid;
    request_t request [PORTS];
    bit [1:0] ord_valid;
    check_t check [ORDER_LANES];
    bit [1:0] release_valid;
    bit [5:0] release_id [ORDER_LANES];
  } stimulus_t;

  // MODEL RECORDS
  typedef struct {
    request_t request;
    logic [1:0] format;
    longint accept_cycle;
  } queued_t;

  typedef struct {
    longint due_cycle;
    longint accept_cycle;
    logic [127:0] data;
    logic [127:0] known;
    logic [7:0] tag;
    logic [3:0] op;
    logic [1:0] format;
    int head_wait;
  } response_t;

  typedef struct {
    bit valid;
    bit granted;
    check_t check;
    bit [SB_DEPTH-1:0] depends;
    longint age;
    longint accept_cycle;
    bit unobstructed;   // no dependency and fewer than two older grantable entries in its first pick cycle
  } entry_t;

  // ROUNDING
  function automatic logic [63:0] round_shift(input logic [63:0] value, input int shift);
    logic [63:0] quotient;
    logic [63:0] remainder;
    logic [63:0] half;
    if (shift <= 0) return value;
    if (shift >= 63) return 64'd0;
    quotient = value >> shift;
    remainder = value & ((64'd1 << shift) - 64'd1);
    half = 64'd1 << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 64'd1;
    return quotient;
  endfunction

  // CONVERSIONS
  function automatic logic [31:0] fp16_to_fp32(input logic [15:0] half_value);
    logic sign;
    logic [4:0] exponent;
    logic [9:0] mantissa;
    logic [10:0] normalized;
    int shift;
    sign = half_value[15];
    exponent = half_value[14:10];
    mantissa = half_value[9:0];
    if (exponent == 5'h1F) begin
      if (mantissa == 10'd0) return {sign, 8'hFF, 23'd0};
      return {sign, 8'hFF, 1'b1, mantissa[8:0], 13'd0};
    end
    if (exponent == 5'd0) begin
      if (mantissa == 10'd0) return {sign, 31'd0};
      normalized = {1'b0, mantissa};
      shift = 0;
      while (normalized[10] == 1'b0) begin
        normalized = normalized << 1;
        shift++;
      end
      return {sign, 8'(113 - shift), normalized[9:0], 13'd0};
    end
    return {sign, 8'(exponent) + 8'd112, mantissa, 13'd0};
  endfunction

  function automatic logic [31:0] unorm8_to_fp32(input logic [7:0] value);
    int exponent;
    logic [63:0] numerator;
    logic [63:0] quotient;
    logic [63:0] remainder;
    if (value == 8'd0) return 32'h0000_0000;
    if (value == 8'd255) return 32'h3F80_0000;
    exponent = -1;
    while ((64'(value) << (-exponent)) < 64'd255) exponent--;
    numerator = 64'(value) << (23 - exponent);
    quotient = numerator / 64'd255;
    remainder = numerator % 64'd255;
    if (remainder * 2 > 64'd255) quotient = quotient + 64'd1;
    if (quotient == 64'd1 << 24) begin
      quotient = 64'd1 << 23;
      exponent++;
    end
    return {1'b0, 8'(exponent + 127), quotient[22:0]};
  endfunction

  function automatic logic [15:0] fp32_to_fp16(input logic [31:0] value);
    logic sign;
    int exponent;
    int unbiased;
    logic [22:0] mantissa;
    logic [63:0] significand;
    logic [63:0] rounded;
    sign = value[31];
    exponent = int'(value[30:23]);
    mantissa = value[22:0];
    if (exponent == 255) begin
      if (mantissa == 23'd0) return {sign, 15'h7C00};
      return {sign, 5'h1F, 1'b1, mantissa[21:13]};
    end
    if (exponent == 0) return {sign, 15'd0};
    significand = {40'd0, 1'b1, mantissa};
    unbiased = exponent - 127;
    if (unbiased >= -14) begin
      rounded = round_shift(significand, 13);
      if (rounded == 64'd2048) begin
        rounded = 64'd1024;
        unbiased++;
      end
      if (unbiased > 15) return {sign, 15'h7C00};
      return {sign, 5'(unbiased + 15), rounded[9:0]};
    end
    rounded = round_shift(significand, -unbiased - 1);
    return {sign, rounded[14:0]};
  endfunction

  function automatic logic [7:0] fp32_to_unorm8(input logic [31:0] value);
    int exponent;
    logic [63:0] product;
    logic [63:0] rounded;
    exponent = int'(value[30:23]);
    if (exponent == 255 && value[22:0] != 23'd0) return 8'd0;
    if (value[31]) return 8'd0;
    if (exponent >= 127) return 8'd255;
    if (exponent == 0) return 8'd0;
    product = {40'd0, 1'b1, value[22:0]} * 64'd255;
    rounded = round_shift(product, 150 - exponent);
    return rounded[7:0];
  endfunction

  // ATOMIC ALU
  function automatic logic [31:0] atomic_result(input logic [3:0] op, input logic [31:0] old_value, input logic [31:0] operand);
    case (op)
      OP_EXCHANGE: return operand;
      OP_ADD: return old_value + operand;
      OP_SMIN: return ($signed(old_value) < $signed(operand)) ? old_value : operand;
      OP_SMAX: return ($signed(old_value) > $signed(operand)) ? old_value : operand;
      OP_UMIN: return (old_value < operand) ? old_value : operand;
      OP_UMAX: return (old_value > operand) ? old_value : operand;
      OP_AND: return old_value & operand;
      OP_OR: return old_value | operand;
      OP_XOR: return old_value ^ operand;
      default: return old_value;
    endcase
  endfunction

  // SEQUENCE ORDER
  // True when sequence a is older than b, modulo 2^16.
  function automatic bit sequence_older(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = b - a;
    return difference != 16'd0 && difference < 16'h8000;
  endfunction

  // True when check younger must wait for older
  function automatic bit check_depends(check_t younger, check_t older);
    return younger.position == older.position && younger.group == older.group
        && sequence_older(older.sequence_number, younger.sequence_number);
  endfunction

  // Release 5.046 of Verilator drops a store to a local variable made in a loop or branch that later calls a class method
  // in the same block (Verilator issue 7921). The methods below therefore call no other method inside a loop or
  // branch, and the testbench is checked against a build with -fno-life.
  class tmem_model;
    // RESET PIPELINE
    bit rst_q;
    bit rst_q2;

    // CONFIGURATION
    logic [11:0] split;
    logic [15:0] formats;

    // MEMORY
    logic [7:0] memory [2048][16];
    bit known [2048][16];

    // READ-AFTER-WRITE DISTANCES
    // Bank cycles from the last write of a word to a load or atomic of it, by [writer is atomic][reader is atomic]
    // [writer on another port][distance, 7 for 7 or more]. Kept over resets.
    longint last_write_cycle [2048];
    bit last_writer_atomic [2048];
    int last_writer_port [2048];
    int read_distance [2][2][2][8];

    // SKID BUFFERS AND ARBITRATION
    queued_t fifo [PORTS][2];
    int fifo_count [PORTS];
    bit [1:0] pointer [BANKS];
    bit [3:0] req_ready_reg;
    response_t response_queue [PORTS][$];

    // SCOREBOARD
    entry_t entry [SB_DEPTH];
    longint age_counter;
    bit [1:0] input_valid;
    check_t input_check [ORDER_LANES];
    bit [1:0] release_reg_valid;
    bit [5:0] release_reg_id [ORDER_LANES];
    int unreserved;
    bit ord_ready_reg;
    bit [1:0] pick_valid;
    bit [5:0] pick_id [ORDER_LANES];
    bit [1:0] east_valid;
    bit [5:0] east_id [ORDER_LANES];
    bit [7:0] east_tag [ORDER_LANES];
    bit [7:0] pick_tag [ORDER_LANES];

    // EXPECTED OUTPUTS OF THE CURRENT CYCLE
    bit [3:0] exp_req_ready;
    bit exp_ord_ready;
    bit exp_release_ready;
    bit [3:0] exp_rsp_valid;
    response_t exp_response [PORTS];
    bit [1:0] exp_grant_valid;
    bit [5:0] exp_grant_id [ORDER_LANES];
    bit [7:0] exp_grant_tag [ORDER_LANES];

    // EVENTS OF THE LAST ADVANCE
    bit [3:0] last_req_accept;
    bit [3:0] last_served;
    bit [1:0] last_check_accept;
    bit [1:0] last_release_accept;
    int last_alloc [ORDER_LANES];
    int max_head_wait;
    int head_wait [PORTS];
    string model_error;

    function new();
      rst_q = 1'b0;
      rst_q2 = 1'b0;
      model_error = "";
      max_head_wait = 0;
      for (int word = 0; word < 2048; word++) begin
        for (int b = 0; b < 16; b++) begin
          memory[word][b] = 8'd0;
        end
        last_write_cycle[word] = -100;
        last_writer_atomic[word] = 1'b0;
        last_writer_port[word] = 0;
      end
      foreach (read_distance[w, r, x, d]) read_distance[w][r][x][d] = 0;
      clear_state();
    endfunction

    function void clear_state();
      split = 12'd0;
      formats = 16'd0;
      for (int word = 0; word < 2048; word++) begin
        for (int b = 0; b < 16; b++) known[word][b] = 1'b0;
      end
      for (int p = 0; p < PORTS; p++) begin
        fifo_count[p] = 0;
        head_wait[p] = 0;
        response_queue[p].delete();
      end
      for (int b = 0; b < BANKS; b++) pointer[b] = 2'd0;
      req_ready_reg = 4'hF;
      for (int j = 0; j < SB_DEPTH; j++) begin
        entry[j].valid = 1'b0;
        entry[j].granted = 1'b0;
        entry[j].check = '0;
        entry[j].depends = '0;
        entry[j].age = 0;
        entry[j].accept_cycle = 0;
        entry[j].unobstructed = 1'b0;
      end
      age_counter = 0;
      input_valid = 2'b00;
      release_reg_valid = 2'b00;
      unreserved = SB_DEPTH;
      ord_ready_reg = 1'b1;
      pick_valid = 2'b00;
      east_valid = 2'b00;
      for (int i = 0; i < ORDER_LANES; i++) begin
        input_check[i] = '0;
        release_reg_id[i] = '0;
        pick_id[i] = '0;
        pick_tag[i] = '0;
        east_id[i] = '0;
        east_tag[i] = '0;
      end
    endfunction

    // FORMAT RESOLUTION
    function logic [1:0] resolve_format(request_t request);
      int limit;
      logic [1:0] code;
      if (request.op != OP_LOAD && request.op != OP_STORE) return FORMAT_RAW;
      limit = (split > 12'd2048) ? 2048 : int'(split);
      if (int'(request.addr) >= limit) return FORMAT_RAW;
      code = formats[2 * request.field +: 2];
      case (code)
        FIELD_FP16X2: return FORMAT_FP16X2;
        FIELD_UNORM8X4: return FORMAT_UNORM8X4;
        default: return FORMAT_RAW;
      endcase
    endfunction

    // BANK EXECUTION IN SERVICE ORDER
    function bit execute(queued_t item, int port, longint cycle, output response_t response);
      request_t request;
      int word;
      longint distance;
      int byte_index;
      logic [31:0] old_lane;
      logic [31:0] new_lane;
      logic [15:0] half_value;
      bit lane_known;
      request = item.request;
      word = int'(request.addr);
      response.due_cycle = cycle + 6;
      response.accept_cycle = item.accept_cycle;
      response.tag = request.tag;
      response.op = request.op;
      response.format = item.format;
      response.data = '0;
      response.known = '0;
      response.head_wait = 0;

      // Distance to the last write of the word
      if (request.op == OP_LOAD || is_atomic(request.op)) begin
        distance = cycle - last_write_cycle[word];
        if (distance > 7) distance = 7;
        read_distance[last_writer_atomic[word]][is_atomic(request.op)][last_writer_port[word] != port][distance]++;
      end
      if (request.op == OP_STORE || is_atomic(request.op)) begin
        last_write_cycle[word] = cycle;
        last_writer_atomic[word] = is_atomic(request.op);
        last_writer_port[word] = port;
      end

      if (request.op == OP_LOAD) begin
        for (int lane = 0; lane < LANES; lane++) begin
          case (item.format)
            FORMAT_FP16X2: begin
              byte_index = 4 * lane + 2 * int'(request.component[0]);
              half_value = {memory[word][byte_index + 1], memory[word][byte_index]};
              response.data[32 * lane +: 32] = fp16_to_fp32(half_value);
              if (known[word][byte_index] && known[word][byte_index + 1]) response.known[32 * lane +: 32] = '1;
            end
            FORMAT_UNORM8X4: begin
              byte_index = 4 * lane + int'(request.component);
              response.data[32 * lane +: 32] = unorm8_to_fp32(memory[word][byte_index]);
              if (known[word][byte_index]) response.known[32 * lane +: 32] = '1;
            end
            default: begin
              for (int b = 0; b < 4; b++) begin
                response.data[32 * lane + 8 * b +: 8] = memory[word][4 * lane + b];
                if (known[word][4 * lane + b]) response.known[32 * lane + 8 * b +: 8] = 8'hFF;
              end
            end
          endcase
        end
        return 1'b1;
      end

      if (request.op == OP_STORE) begin
        for (int lane = 0; lane < LANES; lane++) begin
          case (item.format)
            FORMAT_FP16X2: begin
              half_value = fp32_to_fp16(request.data[32 * lane +: 32]);
              for (int b = 0; b < 2; b++) begin
                byte_index = 4 * lane + 2 * int'(request.component[0]) + b;
                if (request.mask[byte_index]) begin
                  memory[word][byte_index] = half_value[8 * b +: 8];
                  known[word][byte_index] = 1'b1;
                end
              end
            end
            FORMAT_UNORM8X4: begin
              byte_index = 4 * lane + int'(request.component);
              if (request.mask[byte_index]) begin
                memory[word][byte_index] = fp32_to_unorm8(request.data[32 * lane +: 32]);
                known[word][byte_index] = 1'b1;
              end
            end
            default: begin
              for (int b = 0; b < 4; b++) begin
                byte_index = 4 * lane + b;
                if (request.mask[byte_index]) begin
                  memory[word][byte_index] = request.data[8 * byte_index +: 8];
                  known[word][byte_index] = 1'b1;
                end
              end
            end
          endcase
        end
        // Acknowledged with zero data
        response.known = '1;
        return 1'b1;
      end

      if (is_atomic(request.op)) begin
        for (int lane = 0; lane < LANES; lane++) begin
          lane_known = 1'b1;
          for (int b = 0; b < 4; b++) begin
            byte_index = 4 * lane + b;
            old_lane[8 * b +: 8] = memory[word][byte_index];
            response.data[8 * byte_index +: 8] = memory[word][byte_index];
            if (known[word][byte_index]) response.known[8 * byte_index +: 8] = 8'hFF;
            else lane_known = 1'b0;
          end
          new_lane = atomic_result(request.op, old_lane, request.data[32 * lane +: 32]);
          for (int b = 0; b < 4; b++) begin
            byte_index = 4 * lane + b;
            if (request.mask[byte_index]) begin
              memory[word][byte_index] = new_lane[8 * b +: 8];
              case (request.op)
                OP_EXCHANGE: known[word][byte_index] = 1'b1;
                OP_AND, OP_OR, OP_XOR: known[word][byte_index] = known[word][byte_index];
                default: known[word][byte_index] = lane_known;
              endcase
            end
          end
        end
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // PREDICTION FOR THE CURRENT CYCLE
    function void predict(longint cycle);
      bit active;
      active = rst_q && rst_q2;
      exp_req_ready = active ? req_ready_reg : 4'h0;
      exp_ord_ready = active && ord_ready_reg;
      exp_release_ready = active;
      exp_rsp_valid = 4'h0;
      for (int p = 0; p < PORTS; p++) begin
        exp_response[p] = '{default: '0};
        if (rst_q && response_queue[p].size() > 0) begin
          if (response_queue[p][0].due_cycle < cycle) model_error = $sformatf("model lost a response on port %0d", p);
          if (response_queue[p][0].due_cycle == cycle) begin
            exp_rsp_valid[p] = 1'b1;
            exp_response[p] = response_queue[p][0];
          end
        end
      end
      exp_grant_valid = rst_q ? east_valid : 2'b00;
      for (int i = 0; i < ORDER_LANES; i++) begin
        exp_grant_id[i] = east_id[i];
        exp_grant_tag[i] = east_tag[i];
      end
    endfunction

    // ADVANCE OVER THE EDGE THAT ENDS THE CURRENT CYCLE
    function void advance(longint cycle, stimulus_t stimulus);
      last_req_accept = 4'h0;
      last_served = 4'h0;
      last_check_accept = 2'b00;
      last_release_accept = 2'b00;
      last_alloc[0] = -1;
      last_alloc[1] = -1;
      if (!rst_q) begin
        clear_state();
      end else begin
        for (int p = 0; p < PORTS; p++) begin
          if (exp_rsp_valid[p]) void'(response_queue[p].pop_front());
        end
        advance_requests(cycle, stimulus);
        advance_scoreboard(cycle, stimulus);
      end
      rst_q2 = rst_q;
      rst_q = stimulus.rst_n;
    endfunction

    function void advance_requests(longint cycle, stimulus_t stimulus);
      int winner [BANKS];
      int candidate;
      bit served [PORTS];
      bit responds [BANKS];
      response_t response [BANKS];
      logic [11:0] next_split;
      logic [15:0] next_formats;

      // ARBITRATION OVER THE HEADS
      for (int p = 0; p < PORTS; p++) served[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        winner[b] = -1;
        for (int k = 0; k < PORTS; k++) begin
          candidate = (int'(pointer[b]) + k) % PORTS;
          if (winner[b] < 0 && fifo_count[candidate] > 0 && int'(fifo[candidate][0].request.addr[2:0]) == b)
            winner[b] = candidate;
        end
        if (winner[b] >= 0) begin
          served[winner[b]] = 1'b1;
          pointer[b] = 2'(winner[b] + 1);
        end
      end

      // SERVICE IN EACH BANK
      for (int b = 0; b < BANKS; b++) begin
        responds[b] = 1'b0;
        if (winner[b] >= 0) responds[b] = execute(fifo[winner[b]][0], winner[b], cycle, response[b]);
      end
      for (int b = 0; b < BANKS; b++) begin
        if (responds[b]) begin
          response[b].head_wait = head_wait[winner[b]];
          response_queue[winner[b]].push_back(response[b]);
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        last_served[p] = served[p];
        if (served[p]) begin
          fifo[p][0] = fifo[p][1];
          fifo_count[p]--;
          head_wait[p] = 0;
        end else if (fifo_count[p] > 0) begin
          head_wait[p]++;
          if (head_wait[p] > max_head_wait) max_head_wait = head_wait[p];
        end
      end

      // ACCEPTANCE AND CONFIGURATION
      next_split = split;
      next_formats = formats;
      for (int p = 0; p < PORTS; p++) begin
        if (stimulus.req_valid[p] && exp_req_ready[p]) begin
          last_req_accept[p] = 1'b1;
          if (stimulus.request[p].op == OP_CONFIG) begin
            next_split = stimulus.request[p].data[11:0];
            next_formats = stimulus.request[p].data[31:16];
          end else if (stimulus.request[p].op == OP_LOAD || stimulus.request[p].op == OP_STORE || is_atomic(stimulus.request[p].op)) begin
            if (fifo_count[p] >= 2) begin
              model_error = $sformatf("skid buffer of port %0d overflows", p);
            end else begin
              fifo[p][fifo_count[p]].request = stimulus.request[p];
              fifo[p][fifo_count[p]].format = resolve_format(stimulus.request[p]);
              fifo[p][fifo_count[p]].accept_cycle = cycle;
              fifo_count[p]++;
            end
          end
        end
      end
      split = next_split;
      formats = next_formats;
      for (int p = 0; p < PORTS; p++) req_ready_reg[p] = (fifo_count[p] <= 1);
    endfunction

    function void advance_scoreboard(longint cycle, stimulus_t stimulus);
      bit [SB_DEPTH-1:0] freed;
      bit [SB_DEPTH-1:0] taken;
      bit [SB_DEPTH-1:0] row [ORDER_LANES];
      int slot [ORDER_LANES];
      int first;
      int second;
      int freed_count;
      int accepted;
      int older;

      // RELEASES APPLIED
      freed = '0;
      for (int i = 0; i < ORDER_LANES; i++) begin
        if (release_reg_valid[i] && int'(release_reg_id[i]) < SB_DEPTH) begin
          if (entry[release_reg_id[i]].valid && entry[release_reg_id[i]].granted) freed[release_reg_id[i]] = 1'b1;
        end
      end

      // CHECKS IN THEIR FIRST PICK CYCLE
      for (int j = 0; j < SB_DEPTH; j++) begin
        if (entry[j].valid && !entry[j].granted && entry[j].accept_cycle + 2 == cycle) begin
          older = 0;
          for (int k = 0; k < SB_DEPTH; k++) begin
            if (entry[k].valid && !entry[k].granted && entry[k].depends == '0 && entry[k].age < entry[j].age) older++;
          end
          entry[j].unobstructed = (entry[j].depends == '0) && (older < 2);
        end
      end

      // GRANT PICK, OLDEST FIRST
      first = -1;
      second = -1;
      for (int j = 0; j < SB_DEPTH; j++) begin
        if (entry[j].valid && !entry[j].granted && entry[j].depends == '0) begin
          if (first < 0 || entry[j].age < entry[first].age) begin
            second = first;
            first = j;
          end else if (second < 0 || entry[j].age < entry[second].age) begin
            second = j;
          end
        end
      end

      // ALLOCATION AND DEPENDENCY ROWS
      taken = '0;
      for (int i = 0; i < ORDER_LANES; i++) begin
        slot[i] = -1;
        row[i] = '0;
        if (input_valid[i]) begin
          for (int j = 0; j < SB_DEPTH; j++) begin
            if (slot[i] < 0 && !entry[j].valid && !taken[j]) slot[i] = j;
          end
          if (slot[i] < 0) model_error = "check accepted with no free entry";
          else taken[slot[i]] = 1'b1;
          for (int j = 0; j < SB_DEPTH; j++) begin
            if (entry[j].valid && !freed[j] && check_depends(input_check[i], entry[j].check)) row[i][j] = 1'b1;
          end
        end
      end
      if (input_valid == 2'b11 && slot[0] >= 0 && slot[1] >= 0) begin
        if (check_depends(input_check[0], input_check[1])) row[0][slot[1]] = 1'b1;
        if (check_depends(input_check[1], input_check[0])) row[1][slot[0]] = 1'b1;
      end

      // GRANT REGISTERS
      east_valid = pick_valid;
      east_id = pick_id;
      east_tag = pick_tag;
      pick_valid = 2'b00;
      if (first >= 0) begin
        pick_valid[0] = 1'b1;
        pick_id[0] = 6'(first);
        pick_tag[0] = entry[first].check.tag;
        entry[first].granted = 1'b1;
      end
      if (second >= 0) begin
        pick_valid[1] = 1'b1;
        pick_id[1] = 6'(second);
        pick_tag[1] = entry[second].check.tag;
        entry[second].granted = 1'b1;
      end

      // RELEASE COMMIT
      freed_count = 0;
      for (int j = 0; j < SB_DEPTH; j++) begin
        if (freed[j]) begin
          freed_count++;
          entry[j].valid = 1'b0;
          entry[j].granted = 1'b0;
        end
      end
      for (int j = 0; j < SB_DEPTH; j++) entry[j].depends = entry[j].depends & ~freed;

      // ENTRY WRITE
      for (int i = 0; i < ORDER_LANES; i++) begin
        last_alloc[i] = slot[i];
        if (input_valid[i] && slot[i] >= 0) begin
          entry[slot[i]].valid = 1'b1;
          entry[slot[i]].granted = 1'b0;
          entry[slot[i]].check = input_check[i];
          entry[slot[i]].depends = row[i];
          entry[slot[i]].age = age_counter;
          entry[slot[i]].accept_cycle = cycle - 1;
          entry[slot[i]].unobstructed = 1'b0;
          age_counter++;
        end
      end

      // INPUT REGISTERS AND COUNT
      accepted = 0;
      for (int i = 0; i < ORDER_LANES; i++) begin
        input_valid[i] = stimulus.ord_valid[i] && exp_ord_ready;
        input_check[i] = stimulus.check[i];
        if (input_valid[i]) begin
          accepted++;
          last_check_accept[i] = 1'b1;
        end
        release_reg_valid[i] = stimulus.release_valid[i] && exp_release_ready;
        release_reg_id[i] = stimulus.release_id[i];
        if (release_reg_valid[i]) last_release_accept[i] = 1'b1;
      end
      unreserved = unreserved - accepted + freed_count;
      if (unreserved < 0) model_error = "unreserved count below zero";
      ord_ready_reg = unreserved >= 2;
    endfunction

    // QUERIES FOR THE TESTBENCH
    function bit idle();
      for (int p = 0; p < PORTS; p++) begin
        if (fifo_count[p] != 0 || response_queue[p].size() != 0) return 1'b0;
      end
      return input_valid == 2'b00 && release_reg_valid == 2'b00 && pick_valid == 2'b00 && east_valid == 2'b00;
    endfunction

    function int held_entries();
      int count;
      count = 0;
      for (int j = 0; j < SB_DEPTH; j++) if (entry[j].valid) count++;
      return count;
    endfunction

    // True when no check in flight at the same position and group is younger than the candidate
    function bit order_ok(check_t candidate);
      for (int j = 0; j < SB_DEPTH; j++) begin
        if (entry[j].valid && entry[j].check.position == candidate.position && entry[j].check.group == candidate.group
            && sequence_older(candidate.sequence_number, entry[j].check.sequence_number)) return 1'b0;
      end
      for (int i = 0; i < ORDER_LANES; i++) begin
        if (input_valid[i] && input_check[i].position == candidate.position && input_check[i].group == candidate.group
            && sequence_older(candidate.sequence_number, input_check[i].sequence_number)) return 1'b0;
      end
      return 1'b1;
    endfunction

    // True when adding sequence s keeps the sequences in flight within a span below 2^15.
    function bit span_ok(logic [15:0] candidate, bit [1:0] extra_valid, logic [15:0] extra [2]);
      int low;
      int high;
      int distance;
      low = 0;
      high = 0;
      for (int j = 0; j < SB_DEPTH + 4; j++) begin
        bit present;
        logic [15:0] other;
        present = 1'b0;
        if (j < SB_DEPTH) begin
          present = entry[j].valid;
          other = entry[j].check.sequence_number;
        end else if (j < SB_DEPTH + 2) begin
          present = input_valid[j - SB_DEPTH];
          other = input_check[j - SB_DEPTH].sequence_number;
        end else begin
          present = extra_valid[j - SB_DEPTH - 2];
          other = extra[j - SB_DEPTH - 2];
        end
        if (present) begin
          distance = int'($signed(other - candidate));
          if (distance < low) low = distance;
          if (distance > high) high = distance;
        end
      end
      return (high - low) < 32768;
    endfunction
  endclass

endpackage

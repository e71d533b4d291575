`timescale 1ns/1ps

// Stimulus queues, output checks and sender-side rules of the tile memory testbench.
package tmem_bench_pkg;
  import tmem_pkg::*;
  import tmem_ref_pkg::*;

  // Port values sampled at the falling edge
  typedef struct {
    logic rst_n;
    logic [3:0] req_ready;
    logic ord_ready;
    logic ord_release_ready;
    logic [3:0] rsp_valid;
    logic [511:0] rsp_data;
    logic [31:0] rsp_tag;
    logic [1:0] grant_valid;
    logic [11:0] grant_id;
    logic [15:0] grant_tag;
  } port_outputs_t;

  typedef struct {
    bit [5:0] id;
    bit deliberate;     // breaks the sender rule on purpose
  } release_item_t;

  typedef struct {
    longint due;
    bit [5:0] id;
  } timed_release_t;

  // Release 5.046 of Verilator drops a store made in a loop or branch that later calls a class method in the
  // same block (Verilator issue 7921). These methods are untimed and keep such calls ahead of the stores, and
  // the timed test code stays in the testbench module, where the fault does not arise.
  class tmem_bench;
    // BENCH STATE
    tmem_model model;
    bit started = 1'b0;
    bit applied_rst_n = 1'b0;
    string test_name = "";
    longint cycle = 0;
    longint max_cycles = 60000;       // the ordering run takes about 40,500 cycles at SB_DEPTH 40
    int error_count = 0;
    bit checking = 1'b0;
    bit rst_drive = 1'b0;

    request_t req_queue [PORTS][$];
    check_t check_queue [ORDER_LANES][$];
    release_item_t release_queue [ORDER_LANES][$];
    timed_release_t delayed_releases [$];
    logic [7:0] next_req_tag [PORTS];
    logic [7:0] next_check_tag = 8'd0;
    logic [15:0] next_sequence = 16'd1;

    // Grant bookkeeping, by check tag
    bit grant_visible [64];
    bit grant_seen [256];
    int grant_id_of_tag [256];
    longint grant_cycle_of_tag [256];
    int grant_lane_of_tag [256];
    longint release_cycle_of_id [64];

    // Responses as the sender sees them, by port and request tag
    bit response_seen [PORTS][256];
    longint response_cycle [PORTS][256];
    logic [127:0] response_data [PORTS][256];
    int response_head_wait [PORTS][256];
    longint accept_cycle_of_tag [PORTS][256];

    // Set while a test sends checks outside the sender rules on purpose
    bit exempt_sender_rules = 1'b0;

    // A sender rule that a test breaks on purpose, whose check must then fire instead of failing the run
    string intended_breach = "";
    int breaches_caught = 0;

    // Automatic release of grants
    bit auto_release = 1'b0;
    int release_delay_min = 0;
    int release_delay_max = 0;
    int release_hold_percent = 0;

    // Measurement
    bit measuring = 1'b0;
    longint window_cycles = 0;
    longint window_accesses = 0;
    longint window_checks = 0;
    bit latency_tracking = 1'b0;
    bit latency_exact = 1'b0;
    int latency_min = 1000;
    int latency_max = 0;
    longint latency_count = 0;
    int grant_latency_min = 1000;
    int grant_latency_max = 0;
    longint grant_latency_count = 0;
    longint responses_checked = 0;
    longint grants_checked = 0;

    function new(string name, int seed);
      model = new();
      test_name = name;
      for (int p = 0; p < PORTS; p++) begin
        next_req_tag[p] = 8'd0;
        for (int tag = 0; tag < 256; tag++) begin
          response_seen[p][tag] = 1'b0;
          response_cycle[p][tag] = 0;
          response_data[p][tag] = '0;
          response_head_wait[p][tag] = 0;
          accept_cycle_of_tag[p][tag] = 0;
        end
      end
      for (int id = 0; id < 64; id++) begin
        grant_visible[id] = 1'b0;
        release_cycle_of_id[id] = 0;
      end
      for (int tag = 0; tag < 256; tag++) begin
        grant_seen[tag] = 1'b0;
        grant_id_of_tag[tag] = -1;
        grant_cycle_of_tag[tag] = 0;
        grant_lane_of_tag[tag] = -1;
      end
      prng_state = prng_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
      void'(random32());
    endfunction

    // PSEUDO-RANDOM SOURCE
    // Own generator so that a run repeats from its +seed whatever $urandom does.
    logic [63:0] prng_state = 64'h9E37_79B9_7F4A_7C15;

    function logic [31:0] random32();
      prng_state = prng_state ^ (prng_state << 13);
      prng_state = prng_state ^ (prng_state >> 7);
      prng_state = prng_state ^ (prng_state << 17);
      return prng_state[63:32];
    endfunction

    function int random_below(int limit);
      return int'(random32() >> 1) % limit;
    endfunction

    function logic [127:0] random128();
      return {random32(), random32(), random32(), random32()};
    endfunction

    // A float that exercises the fp16 and unorm8 converters
    function logic [31:0] random_float();
      logic [31:0] bits;
      int kind;
      bits = random32();
      kind = random_below(16);
      if (kind == 0) begin
        case (random_below(8))
          0: return 32'h7F80_0000;
          1: return 32'hFF80_0000;
          2: return 32'h7FC0_0000 | (bits & 32'h803F_FFFF);
          3: return bits & 32'h807F_FFFF;
          4: return 32'h3F80_0000;
          5: return 32'h0000_0000;
          6: return 32'h8000_0000;
          default: return 32'h3F00_0000;
        endcase
      end
      if (kind <= 3) return bits;
      if (kind <= 9) return {bits[31], 8'(110 + random_below(33)), bits[22:0]};
      return {1'b0, 8'(100 + random_below(27)), bits[22:0]};
    endfunction

    function logic [127:0] random_float_lanes();
      return {random_float(), random_float(), random_float(), random_float()};
    endfunction

    function logic [15:0] format_table(int f0, int f1, int f2, int f3, int f4, int f5, int f6, int f7);
      return {2'(f7), 2'(f6), 2'(f5), 2'(f4), 2'(f3), 2'(f2), 2'(f1), 2'(f0)};
    endfunction

    // FAILURE AND END OF RUN
    function void finish_run();
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
        $error("%0d mismatches in test %s", error_count, test_name);
      end
      $finish;
    endfunction

    function void fail(string message);
      error_count++;
      $display("ERROR cycle %0d test %s: %s", cycle, test_name, message);
      if (error_count >= 10) finish_run();
    endfunction

    function void expect_true(bit condition, string message);
      if (!condition) fail({"scenario not reached: ", message});
    endfunction

    function void sender_rule_broken(string rule, string message);
      if (rule == intended_breach) begin
        breaches_caught++;
        $display("cycle %0d: sender rule check caught the intended breach: %s", cycle, message);
      end else begin
        fail({"sender rule: ", message});
      end
    endfunction

    // OUTPUT CHECKS
    // Checks the outputs of the cycle that has just begun
    function void observe(port_outputs_t outputs);
      logic [127:0] expected_data;
      logic [127:0] known;
      logic [127:0] actual_data;
      int latency;
      int id;
      int tag;
      if (started) cycle++;
      started = 1'b1;
      applied_rst_n = outputs.rst_n;
      if (cycle > max_cycles) begin
        fail("watchdog: run exceeded its cycle limit");
        finish_run();
      end
      checking = (cycle >= 1);
      model.predict(cycle);
      if (model.model_error != "") begin
        fail({"reference model: ", model.model_error});
        model.model_error = "";
      end

      if (checking) begin
        if (outputs.req_ready !== model.exp_req_ready)
          fail($sformatf("req_ready %b, expected %b", outputs.req_ready, model.exp_req_ready));
        if (outputs.ord_ready !== model.exp_ord_ready)
          fail($sformatf("ord_ready %b, expected %b", outputs.ord_ready, model.exp_ord_ready));
        if (outputs.ord_release_ready !== model.exp_release_ready)
          fail($sformatf("ord_release_ready %b, expected %b", outputs.ord_release_ready, model.exp_release_ready));

        if (outputs.rsp_valid !== model.exp_rsp_valid)
          fail($sformatf("rsp_valid %b, expected %b", outputs.rsp_valid, model.exp_rsp_valid));
        for (int p = 0; p < PORTS; p++) begin
          if (model.exp_rsp_valid[p]) begin
            expected_data = model.exp_response[p].data;
            known = model.exp_response[p].known;
            actual_data = outputs.rsp_data[128 * p +: 128];
            responses_checked++;
            if (outputs.rsp_tag[8 * p +: 8] !== model.exp_response[p].tag)
              fail($sformatf("port %0d rsp_tag %h, expected %h", p, outputs.rsp_tag[8 * p +: 8], model.exp_response[p].tag));
            if (((actual_data ^ expected_data) & known) != '0)
              fail($sformatf("port %0d rsp_data %h, expected %h (known bits %h), op %h format %0d accepted in cycle %0d",
                             p, actual_data, expected_data, known, model.exp_response[p].op,
                             model.exp_response[p].format, model.exp_response[p].accept_cycle));
          end
        end

        if (outputs.grant_valid !== model.exp_grant_valid)
          fail($sformatf("grant_valid %b, expected %b", outputs.grant_valid, model.exp_grant_valid));
        for (int i = 0; i < ORDER_LANES; i++) begin
          if (model.exp_grant_valid[i]) begin
            grants_checked++;
            if (outputs.grant_id[6 * i +: 6] !== model.exp_grant_id[i] || outputs.grant_tag[8 * i +: 8] !== model.exp_grant_tag[i])
              fail($sformatf("grant lane %0d id %0d tag %h, expected id %0d tag %h", i, outputs.grant_id[6 * i +: 6],
                             outputs.grant_tag[8 * i +: 8], model.exp_grant_id[i], model.exp_grant_tag[i]));
          end
        end
      end

      // Latency of responses
      for (int p = 0; p < PORTS; p++) begin
        if (model.exp_rsp_valid[p] && latency_tracking && model.exp_response[p].op == OP_LOAD) begin
          latency = int'(cycle - model.exp_response[p].accept_cycle);
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          latency_count++;
          if (latency_exact && latency != 7) fail($sformatf("conflict-free load on port %0d took %0d cycles", p, latency));
        end
      end

      // Grant latency of checks that met no dependency and no two older grantable entries, from the ports' grant id
      for (int i = 0; i < ORDER_LANES && checking; i++) begin
        if (outputs.grant_valid[i] === 1'b1) begin
          id = int'(outputs.grant_id[6 * i +: 6]);
          if (id < SB_DEPTH && model.entry[id].valid && model.entry[id].unobstructed) begin
            latency = int'(cycle - model.entry[id].accept_cycle);
            if (latency < grant_latency_min) grant_latency_min = latency;
            if (latency > grant_latency_max) grant_latency_max = latency;
            grant_latency_count++;
            if (latency != 4) fail($sformatf("check in entry %0d without dependency granted after %0d cycles", id, latency));
          end
        end
      end

      // Responses seen by the sender
      for (int p = 0; p < PORTS; p++) begin
        if (outputs.rsp_valid[p] === 1'b1) begin
          tag = int'(outputs.rsp_tag[8 * p +: 8]);
          response_seen[p][tag] = 1'b1;
          response_cycle[p][tag] = cycle;
          response_data[p][tag] = outputs.rsp_data[128 * p +: 128];
          response_head_wait[p][tag] = model.exp_response[p].head_wait;
        end
      end

      // Grants seen by the sender
      for (int i = 0; i < ORDER_LANES; i++) begin
        if (model.exp_grant_valid[i]) begin
          id = int'(model.exp_grant_id[i]);
          tag = int'(model.exp_grant_tag[i]);
          grant_visible[id] = 1'b1;
          grant_seen[tag] = 1'b1;
          grant_id_of_tag[tag] = id;
          grant_cycle_of_tag[tag] = cycle;
          grant_lane_of_tag[tag] = i;
          if (auto_release) schedule_release(id);
        end
      end
    endfunction

    function void schedule_release(int id);
      timed_release_t item;
      int delay;
      delay = release_delay_min;
      if (release_delay_max > release_delay_min) delay += random_below(release_delay_max - release_delay_min + 1);
      if (release_hold_percent > 0 && random_below(100) < release_hold_percent) delay += 20 + random_below(40);
      item.due = cycle + delay;
      item.id = 6'(id);
      delayed_releases.push_back(item);
    endfunction

    // STIMULUS
    function void move_due_releases();
      release_item_t item;
      int lane;
      for (int k = 0; k < delayed_releases.size(); k++) begin
        if (delayed_releases[k].due <= cycle) begin
          item.id = delayed_releases[k].id;
          item.deliberate = 1'b0;
          lane = (release_queue[0].size() <= release_queue[1].size()) ? 0 : 1;
          release_queue[lane].push_back(item);
          delayed_releases.delete(k);
          k--;
        end
      end
    endfunction

    // Builds the stimulus of this cycle and advances the model over the edge that ends it
    function void step(port_outputs_t outputs, output stimulus_t stimulus);
      bit [3:0] request_accept;
      bit [1:0] check_accept;
      bit [1:0] release_accept;
      bit [1:0] extra_valid;
      logic [15:0] extra_sequence [2];
      release_item_t release_item;
      logic [191:0] junk;

      move_due_releases();
      stimulus.rst_n = rst_drive;
      for (int p = 0; p < PORTS; p++) begin
        if (req_queue[p].size() > 0) begin
          stimulus.req_valid[p] = 1'b1;
          stimulus.request[p] = req_queue[p][0];
        end else begin
          stimulus.req_valid[p] = 1'b0;
          junk = {random32(), random128(), random32()};
          stimulus.request[p] = junk[171:0];
        end
      end
      for (int i = 0; i < ORDER_LANES; i++) begin
        if (check_queue[i].size() > 0) begin
          stimulus.ord_valid[i] = 1'b1;
          stimulus.check[i] = check_queue[i][0];
        end else begin
          stimulus.ord_valid[i] = 1'b0;
          stimulus.check[i] = 38'(random128());
        end
        if (release_queue[i].size() > 0) begin
          stimulus.release_valid[i] = 1'b1;
          stimulus.release_id[i] = release_queue[i][0].id;
        end else begin
          stimulus.release_valid[i] = 1'b0;
          stimulus.release_id[i] = 6'(random32());
        end
      end

      // Handshakes as the ports see them
      request_accept = stimulus.req_valid & outputs.req_ready;
      check_accept = stimulus.ord_valid & {2{outputs.ord_ready}};
      release_accept = stimulus.release_valid & {2{outputs.ord_release_ready}};

      // Sender rules
      extra_valid = 2'b00;
      for (int i = 0; i < ORDER_LANES; i++) begin
        if (check_accept[i] && !exempt_sender_rules) begin
          if (!model.span_ok(stimulus.check[i].sequence_number, extra_valid, extra_sequence))
            sender_rule_broken("span", $sformatf("sequence %h on lane %0d leaves the span below 2^15", stimulus.check[i].sequence_number, i));
          if (!model.order_ok(stimulus.check[i]))
            sender_rule_broken("order", $sformatf("sequence %h on lane %0d is older than one in flight at its position and group",
                                                  stimulus.check[i].sequence_number, i));
          extra_valid[i] = 1'b1;
          extra_sequence[i] = stimulus.check[i].sequence_number;
        end
      end
      for (int i = 0; i < ORDER_LANES; i++) begin
        if (release_accept[i]) begin
          release_item = release_queue[i][0];
          if (!release_item.deliberate && !grant_visible[release_item.id])
            sender_rule_broken("release", $sformatf("release of entry %0d, which holds no grant", release_item.id));
        end
      end
      for (int i = 0; i < ORDER_LANES; i++) begin
        if (release_accept[i]) begin
          grant_visible[release_queue[i][0].id] = 1'b0;
          release_cycle_of_id[release_queue[i][0].id] = cycle;
        end
      end

      // Measurement window
      if (measuring) begin
        window_cycles++;
        for (int p = 0; p < PORTS; p++) begin
          if (request_accept[p] && stimulus.request[p].op != OP_CONFIG) window_accesses++;
        end
        for (int i = 0; i < ORDER_LANES; i++) if (check_accept[i]) window_checks++;
      end

      for (int p = 0; p < PORTS; p++) begin
        if (request_accept[p]) accept_cycle_of_tag[p][stimulus.request[p].tag] = cycle;
      end

      model.advance(cycle, stimulus);

      for (int p = 0; p < PORTS; p++) if (request_accept[p]) void'(req_queue[p].pop_front());
      for (int i = 0; i < ORDER_LANES; i++) begin
        if (check_accept[i]) void'(check_queue[i].pop_front());
        if (release_accept[i]) void'(release_queue[i].pop_front());
      end
    endfunction

    function bit queues_empty();
      for (int p = 0; p < PORTS; p++) if (req_queue[p].size() != 0) return 1'b0;
      for (int i = 0; i < ORDER_LANES; i++) begin
        if (check_queue[i].size() != 0 || release_queue[i].size() != 0) return 1'b0;
      end
      return delayed_releases.size() == 0;
    endfunction

    // REQUEST HELPERS
    function request_t make_request(logic [3:0] op, int addr, int field, int component, logic [127:0] data,
                                              logic [15:0] mask);
      request_t request;
      request.op = op;
      request.addr = 11'(addr);
      request.field = 3'(field);
      request.component = 2'(component);
      request.data = data;
      request.mask = mask;
      request.tag = 8'd0;
      return request;
    endfunction

    function void push_request(int port, request_t request);
      request.tag = next_req_tag[port];
      response_seen[port][request.tag] = 1'b0;
      next_req_tag[port] = next_req_tag[port] + 8'd1;
      req_queue[port].push_back(request);
    endfunction

    // Tag of the request pushed last on a port
    function int last_tag(int port);
      return int'(next_req_tag[port] - 8'd1);
    endfunction

    function void store(int port, int addr, logic [127:0] data, logic [15:0] mask = 16'hFFFF, int field = 0,
                                  int component = 0);
      push_request(port, make_request(OP_STORE, addr, field, component, data, mask));
    endfunction

    function void load(int port, int addr, int field = 0, int component = 0);
      push_request(port, make_request(OP_LOAD, addr, field, component, random128(), 16'(random32())));
    endfunction

    function void atomic(int port, logic [3:0] op, int addr, logic [127:0] data, logic [15:0] mask = 16'hFFFF);
      push_request(port, make_request(op, addr, random_below(8), random_below(4), data, mask));
    endfunction

    function void configure(int port, int split, logic [15:0] formats);
      push_request(port, make_request(OP_CONFIG, random_below(2048), random_below(8), random_below(4),
                                      {random32(), random32(), random32(), formats, 4'(random32()), 12'(split)},
                                      16'(random32())));
    endfunction

    // ORDERING HELPERS
    function int push_check(int lane, int position, int sequence_number, int group);
      check_t check;
      int tag;
      tag = int'(next_check_tag);
      next_check_tag = next_check_tag + 8'd1;
      check.position = 12'(position);
      check.sequence_number = 16'(sequence_number);
      check.group = 2'(group);
      check.tag = 8'(tag);
      grant_seen[tag] = 1'b0;
      check_queue[lane].push_back(check);
      return tag;
    endfunction

    function int push_next_check(int lane, int position, int group);
      int tag;
      tag = push_check(lane, position, int'(next_sequence), group);
      next_sequence = next_sequence + 16'd1;
      return tag;
    endfunction

    function void push_release(int lane, int id, bit deliberate = 1'b0);
      release_item_t item;
      item.id = 6'(id);
      item.deliberate = deliberate;
      release_queue[lane].push_back(item);
    endfunction

    function void release_tag(int lane, int tag);
      push_release(lane, grant_id_of_tag[tag]);
    endfunction

    function bit release_pending(int id);
      for (int i = 0; i < ORDER_LANES; i++) begin
        foreach (release_queue[i][k]) if (int'(release_queue[i][k].id) == id) return 1'b1;
      end
      foreach (delayed_releases[k]) if (int'(delayed_releases[k].id) == id) return 1'b1;
      return 1'b0;
    endfunction

    // Queue releases for up to limit granted entries that have none pending, alternating lanes
    function int release_granted(int limit);
      int count;
      count = 0;
      for (int id = 0; id < 64 && count < limit; id++) begin
        if (grant_visible[id] && !release_pending(id)) begin
          push_release(count % 2, id);
          count++;
        end
      end
      return count;
    endfunction

    // WORKLOAD
    int working_words [16];

    function void workload_access(int port, int bank);
      int addr;
      int choice;
      logic [15:0] mask;
      logic [3:0] atomic_ops [9];
      atomic_ops = '{OP_EXCHANGE, OP_ADD, OP_SMIN, OP_SMAX, OP_UMIN, OP_UMAX, OP_AND, OP_OR, OP_XOR};
      addr = working_words[random_below(16)] * 8 + bank;
      choice = random_below(100);
      mask = (random_below(4) == 0) ? 16'(random32()) : 16'hFFFF;
      if (choice < 35) load(port, addr, random_below(8), random_below(4));
      else if (choice < 65) store(port, addr, random_float_lanes(), mask, random_below(8), random_below(4));
      else atomic(port, atomic_ops[random_below(9)], addr, random128(), mask);
    endfunction

    // HAZARDS
    function request_t hazard_request(int kind, int addr);
      case (kind)
        0: return make_request(OP_STORE, addr, 0, 0, random128(), 16'(random32()));
        1: return make_request(OP_LOAD, addr, 0, 0, random128(), 16'(random32()));
        2: return make_request(OP_ADD, addr, 1, 1, random128(), 16'hFFFF);
        3: return make_request(OP_LOAD, addr, 1, random_below(4), random128(), 16'(random32()));
        4: return make_request(OP_LOAD, addr, 2, random_below(4), random128(), 16'(random32()));
        5: return make_request(OP_XOR, addr, 0, 0, random128(), 16'(random32()));
        6: return make_request(OP_STORE, addr, 1, random_below(4), random_float_lanes(), 16'(random32()) | 16'h0F0F);
        7: return make_request(OP_STORE, addr, 2, random_below(4), random_float_lanes(), 16'(random32()) | 16'h00FF);
        8: return make_request(OP_EXCHANGE, addr, 0, 0, random128(), 16'(random32()));
        9: return make_request(OP_UMAX, addr, 2, 0, random128(), 16'hFFFF);
        default: return make_request(OP_SMIN, addr, 0, 0, random128(), 16'hFFFF);
      endcase
    endfunction

    function void drop_queues();
      for (int p = 0; p < PORTS; p++) req_queue[p].delete();
      for (int i = 0; i < ORDER_LANES; i++) begin
        check_queue[i].delete();
        release_queue[i].delete();
      end
      delayed_releases.delete();
    endfunction

    // RANDOM
    // Words that set and clear every word address bit
    int random_words [12] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255, 127, 170};

    function void random_request(int port);
      int bank;
      int addr;
      int choice;
      logic [3:0] atomic_ops [9];
      atomic_ops = '{OP_EXCHANGE, OP_ADD, OP_SMIN, OP_SMAX, OP_UMIN, OP_UMAX, OP_AND, OP_OR, OP_XOR};
      bank = random_below(3) == 0 ? random_below(8) : random_below(2);
      addr = random_words[random_below(12)] * 8 + bank;
      choice = random_below(100);
      if (choice < 34) load(port, addr, random_below(8), random_below(4));
      else if (choice < 48) store(port, addr, random128(), 16'(random32()), random_below(8), random_below(4));
      else if (choice < 68) store(port, addr, random_float_lanes(), random_below(2) == 0 ? 16'hFFFF : 16'(random32()),
                                  random_below(8), random_below(4));
      else if (choice < 97) atomic(port, atomic_ops[random_below(9)], addr, random128(),
                                   random_below(2) == 0 ? 16'hFFFF : 16'(random32()));
      else configure(port, random_below(2) == 0 ? 1024 + random_below(2) * 1024 : random_below(4096), 16'(random32()));
    endfunction
  endclass

endpackage

module tmem_tb;
  import tmem_pkg::*;
  import tmem_ref_pkg::*;
  import tmem_bench_pkg::*;

  // CLOCK
  real period_ns = 1.111;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT PORTS
  logic rst_n = 1'b0;
  logic [3:0] req_valid = '0;
  logic [3:0] req_ready;
  logic [15:0] req_op = '0;
  logic [43:0] req_addr = '0;
  logic [11:0] req_field = '0;
  logic [7:0] req_component = '0;
  logic [511:0] req_data = '0;
  logic [63:0] req_mask = '0;
  logic [31:0] req_tag = '0;
  logic [3:0] rsp_valid;
  logic [511:0] rsp_data;
  logic [31:0] rsp_tag;
  logic [1:0] ord_valid = '0;
  logic ord_ready;
  logic [23:0] ord_position = '0;
  logic [31:0] ord_sequence = '0;
  logic [3:0] ord_group = '0;
  logic [15:0] ord_tag = '0;
  logic [1:0] ord_release_valid = '0;
  logic [11:0] ord_release_id = '0;
  logic ord_release_ready;
  logic [1:0] grant_valid;
  logic [11:0] grant_id;
  logic [15:0] grant_tag;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  tmem dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_addr(req_addr),
    .req_field(req_field),
    .req_component(req_component),
    .req_data(req_data),
    .req_mask(req_mask),
    .req_tag(req_tag),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_tag(rsp_tag),
    .ord_valid(ord_valid),
    .ord_ready(ord_ready),
    .ord_position(ord_position),
    .ord_sequence(ord_sequence),
    .ord_group(ord_group),
    .ord_tag(ord_tag),
    .ord_release_valid(ord_release_valid),
    .ord_release_id(ord_release_id),
    .ord_release_ready(ord_release_ready),
    .grant_valid(grant_valid),
    .grant_id(grant_id),
    .grant_tag(grant_tag),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tmem_bench bench;

  // Test code runs once a cycle, after the outputs are checked and before the stimulus is applied
  task automatic tick();
    @(negedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  task automatic wait_idle(int limit = 400);
    int waited;
    waited = 0;
    while (!(bench.queues_empty() && bench.model.idle())) begin
      tick();
      waited++;
      if (waited > limit) begin
        bench.fail($sformatf("traffic did not drain: queued %0d %0d %0d %0d, skid %0d %0d %0d %0d, responses due %0d %0d %0d %0d",
                       bench.req_queue[0].size(), bench.req_queue[1].size(), bench.req_queue[2].size(), bench.req_queue[3].size(),
                       bench.model.fifo_count[0], bench.model.fifo_count[1], bench.model.fifo_count[2], bench.model.fifo_count[3],
                       bench.model.response_queue[0].size(), bench.model.response_queue[1].size(), bench.model.response_queue[2].size(),
                       bench.model.response_queue[3].size()));
        bench.finish_run();
      end
    end
  endtask

  task automatic wait_grant(int tag, int limit = 60);
    int waited;
    waited = 0;
    while (!bench.grant_seen[tag]) begin
      tick();
      waited++;
      if (waited > limit) begin
        bench.fail($sformatf("check with tag %0d was never granted", tag));
        bench.finish_run();
      end
    end
  endtask

  // Release every grant, including those that the releases unblock, until the scoreboard is empty
  task automatic drain_scoreboard();
    bit saved;
    int lane;
    int waited;
    saved = bench.auto_release;
    bench.auto_release = 1'b1;
    bench.release_delay_min = 0;
    bench.release_delay_max = 0;
    bench.release_hold_percent = 0;
    void'(bench.release_granted(64));
    waited = 0;
    while (!(bench.model.held_entries() == 0 && bench.queues_empty() && bench.model.idle())) begin
      tick();
      waited++;
      if (waited > 400) begin
        bench.fail("scoreboard did not drain");
        bench.finish_run();
      end
    end
    bench.auto_release = saved;
  endtask

  // RESET
  // Drops what the sender would drop: queued traffic and releases of voided grants.
  task automatic assert_reset(int cycles, bit keep_queues = 1'b0);
    if (!keep_queues) begin
      for (int p = 0; p < PORTS; p++) bench.req_queue[p].delete();
      for (int i = 0; i < ORDER_LANES; i++) begin
        bench.check_queue[i].delete();
        bench.release_queue[i].delete();
      end
    end
    bench.delayed_releases.delete();
    bench.rst_drive = 1'b0;
    repeat (cycles) tick();
    for (int id = 0; id < 64; id++) bench.grant_visible[id] = 1'b0;
    bench.rst_drive = 1'b1;
  endtask

  // Called in the first cycle with rst_n high (cycle 0): readies low in cycles 0 and 1, high in cycle 2
  task automatic finish_reset_and_check_readies();
    bench.expect_true(!bench.applied_rst_n && bench.rst_drive, "reset ends now");
    bench.expect_true(bench.model.exp_req_ready == 4'h0 && !bench.model.exp_ord_ready && !bench.model.exp_release_ready,
                "readies low in cycle 0 after reset");
    tick();
    bench.expect_true(bench.model.exp_req_ready == 4'h0 && !bench.model.exp_ord_ready && !bench.model.exp_release_ready,
                "readies low in cycle 1 after reset");
    tick();
    bench.expect_true(bench.model.exp_req_ready == 4'hF && bench.model.exp_ord_ready && bench.model.exp_release_ready,
                "readies high in cycle 2 after reset");
  endtask

  task automatic test_workload();
    real window_start_ns;
    real window_end_ns;
    int banks [8];
    int swap;
    int other;
    int position;
    int group;
    real access_rate;
    real order_rate;

    for (int k = 0; k < 8; k++) bench.working_words[k] = k;
    for (int k = 0; k < 8; k++) bench.working_words[8 + k] = 200 + k;
    bench.configure(0, 1024, bench.format_table(0, 1, 2, 3, 1, 2, 0, 1));
    wait_idle();

    // Initial contents, four banks a cycle
    for (int k = 0; k < 128; k++) begin
      bench.store(k % 4, bench.working_words[k / 8] * 8 + k % 8, bench.random128());
      if (k % 4 == 3) tick();
    end
    wait_idle();

    // Sustained traffic
    bench.auto_release = 1'b1;
    bench.release_delay_min = 0;
    bench.release_delay_max = 0;
    bench.latency_tracking = 1'b1;
    bench.latency_exact = 1'b1;
    for (int n = 0; n < 2100; n++) begin
      bench.measuring = (n >= 50 && n < 2050);
      // Window of sustained traffic, for the power run
      if (n == 50) window_start_ns = $realtime;
      if (n == 2050) window_end_ns = $realtime;
      for (int k = 0; k < 8; k++) banks[k] = k;
      for (int k = 7; k > 0; k--) begin
        other = bench.random_below(k + 1);
        swap = banks[k];
        banks[k] = banks[other];
        banks[other] = swap;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (bench.req_queue[p].size() == 0) bench.workload_access(p, banks[p]);
      end
      if (bench.check_queue[0].size() == 0 && bench.check_queue[1].size() == 0) begin
        position = bench.random_below(4096);
        group = bench.random_below(4);
        void'(bench.push_next_check(0, position, group));
        // Every eighth pair, lane 1 waits for lane 0
        if (n % 8 == 0) void'(bench.push_next_check(1, position, group));
        else void'(bench.push_next_check(1, bench.random_below(4096), bench.random_below(4)));
      end
      tick();
    end
    bench.measuring = 1'b0;
    wait_idle();
    drain_scoreboard();
    bench.latency_tracking = 1'b0;

    access_rate = real'(bench.window_accesses) / real'(bench.window_cycles);
    order_rate = real'(bench.window_checks) / real'(bench.window_cycles);
    $display("FIGURE access_rate %0.3f", access_rate);
    $display("FIGURE order_rate %0.3f", order_rate);
    $display("FIGURE load_latency %0d", bench.latency_max);
    $display("FIGURE min_load_latency %0d", bench.latency_min);
    $display("FIGURE max_load_latency %0d", bench.latency_max);
    $display("FIGURE grant_latency %0d", bench.grant_latency_max);
    $display("FIGURE min_grant_latency %0d", bench.grant_latency_min);
    $display("FIGURE max_grant_latency %0d", bench.grant_latency_max);
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", window_end_ns);
    $display("workload: %0d cycles measured, %0d accesses, %0d checks, %0d loads and %0d grants timed, %0d responses and %0d grants checked",
             bench.window_cycles, bench.window_accesses, bench.window_checks, bench.latency_count, bench.grant_latency_count,
             bench.responses_checked, bench.grants_checked);
    bench.expect_true(access_rate >= 4.0, "four accesses per cycle sustained");
    bench.expect_true(order_rate >= 2.0, "two ordering checks per cycle sustained");
    bench.expect_true(bench.latency_count > 1000, "loads timed in the workload");
    bench.expect_true(bench.grant_latency_count > 1000, "grants timed in the workload");
  endtask

  // CONFLICTS
  task automatic test_conflicts();
    int walk_words [18];
    int addr;
    int bank;
    logic [3:0] atomic_ops [3];
    atomic_ops = '{OP_ADD, OP_XOR, OP_UMAX};

    // Four ports on one bank, stores then loads
    for (int k = 0; k < 6; k++) begin
      for (int p = 0; p < PORTS; p++) bench.store(p, (16 * p + k) * 8 + 5, bench.random128());
    end
    for (int k = 0; k < 6; k++) begin
      for (int p = 0; p < PORTS; p++) bench.load(p, (16 * p + k) * 8 + 5);
    end
    wait_cycles(6);
    bench.expect_true(bench.model.exp_req_ready != 4'hF, "skid buffers fill under a four-way conflict");
    wait_idle();

    // Three ports on bank 1, the fourth on its own bank
    for (int k = 0; k < 8; k++) begin
      bench.load(0, (k + 40) * 8 + 1);
      bench.atomic(2, atomic_ops[k % 3], (k + 40) * 8 + 1, bench.random128());
      bench.store(3, (k + 40) * 8 + 1, bench.random128(), 16'(bench.random32()));
      bench.store(1, (k + 40) * 8 + 2, bench.random128());
    end
    wait_idle();

    // Two ports, each start order of the pointer
    for (int start = 0; start < PORTS; start++) begin
      for (int k = 0; k < 4; k++) begin
        bench.load(start, (k + 60) * 8 + 1);
        bench.load((start + 1) % PORTS, (k + 40) * 8 + 1);
        bench.load((start + 3) % PORTS, (k + 60) * 8 + 1);
      end
      wait_idle();
    end

    // A blocked head holds back the request behind it
    bench.store(0, 70 * 8 + 6, bench.random128());
    bench.store(0, 70 * 8 + 7, bench.random128());
    bench.store(1, 71 * 8 + 6, bench.random128());
    bench.store(1, 72 * 8 + 6, bench.random128());
    bench.store(2, 73 * 8 + 7, bench.random128());
    bench.store(3, 74 * 8 + 6, bench.random128());
    wait_idle();
    bench.load(0, 70 * 8 + 6);
    bench.load(1, 70 * 8 + 7);
    bench.load(2, 71 * 8 + 6);
    bench.load(3, 72 * 8 + 6);
    bench.load(0, 73 * 8 + 7);
    bench.load(1, 74 * 8 + 6);
    wait_idle();

    // Address lines: words with one bit set and with one bit clear in every bank, all written before any is read
    for (int k = 0; k < 18; k++) walk_words[k] = (k < 8) ? 1 << k : ((k < 16) ? 255 ^ (1 << (k - 8)) : 255 * (k - 16));
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 18; k++) bench.store((b + k) % PORTS, walk_words[k] * 8 + b, bench.random128());
    end
    wait_idle();
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 18; k++) bench.load((b + k + 1) % PORTS, walk_words[k] * 8 + b);
    end
    wait_idle();

    // Random traffic on two banks
    for (int n = 0; n < 400; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (bench.req_queue[p].size() < 2 && bench.random_below(100) < 70) begin
          bank = bench.random_below(3);
          addr = (80 + bench.random_below(4)) * 8 + bank;
          case (bench.random_below(4))
            0: bench.load(p, addr);
            1: bench.store(p, addr, bench.random128(), 16'(bench.random32()));
            2: bench.store(p, addr, bench.random128());
            default: bench.atomic(p, atomic_ops[bench.random_below(3)], addr, bench.random128(), 16'(bench.random32()));
          endcase
        end
      end
      tick();
    end
    wait_idle();
    $display("FIGURE max_head_wait %0d", bench.model.max_head_wait);
    bench.expect_true(bench.model.max_head_wait == PORTS - 1, "a head waited for every other port");
    if (bench.model.max_head_wait > PORTS - 1) bench.fail("a port starved beyond one round of the other ports");
  endtask

  task automatic hazard_case(int first_kind, int second_kind, int third_kind, int distance, int first_port,
                             int second_port, int addr);
    bench.store(3, addr, bench.random128());
    wait_cycles(2);
    bench.push_request(first_port, bench.hazard_request(first_kind, addr));
    if (distance == 0) begin
      bench.push_request(second_port, bench.hazard_request(second_kind, addr));
      tick();
    end else begin
      tick();
      wait_cycles(distance - 1);
      bench.push_request(second_port, bench.hazard_request(second_kind, addr));
      tick();
    end
    bench.push_request(second_port, bench.hazard_request(third_kind, addr));
    bench.push_request((second_port + 1) % PORTS, bench.hazard_request(1, addr));
    wait_idle();
  endtask

  // Back-to-back requests in one bank: a write to word W, then a load or an atomic of W at bank distance 1 to 4,
  // with stores, loads and atomics of other words of the bank between them. The other words differ from W in one
  // word bit each. On one port the requests are served in consecutive cycles because every port works its own bank.
  // On two or three ports accepted in one cycle the bank's pointer sets the distance.
  task automatic back_to_back_hazards();
    int writers [6] = '{0, 6, 7, 2, 5, 8};       // stores raw, fp16 and unorm8, atomics add, xor and exchange
    int readers [6] = '{1, 3, 4, 2, 5, 10};      // loads raw, fp16 and unorm8, atomics add, xor and smin
    int fillers [3] = '{0, 2, 1};                // store, atomic add and load of another word
    int baseline [2][2][2][8];
    int port;
    int bank;
    int word;
    int other;
    int third;

    // Every word of banks 1, 3, 5 and 7 written first, so that every response is checked
    for (int w = 0; w < 256; w++) begin
      for (int p = 0; p < PORTS; p++) bench.store(p, w * 8 + 2 * p + 1, bench.random128());
      tick();
    end
    wait_idle();
    baseline = bench.model.read_distance;

    // One port, consecutive cycles
    for (int m = 0; m < 36; m++) begin
      for (int distance = 1; distance <= 4; distance++) begin
        port = m % 4;
        bank = 2 * port + 1;
        word = (37 * (4 * m + distance)) % 256;
        bench.push_request(port, bench.hazard_request(writers[m / 6], word * 8 + bank));
        for (int k = 1; k < distance; k++)
          bench.push_request(port, bench.hazard_request(fillers[(k + m) % 3], (word ^ (1 << ((k + m + distance) % 8))) * 8 + bank));
        bench.push_request(port, bench.hazard_request(readers[m % 6], word * 8 + bank));
      end
    end
    wait_idle(2000);

    // Two ports in one cycle, the reader behind 0, 1 or 2 other words, and in every other case a third port beside them
    for (int m = 0; m < 36; m++) begin
      for (int k = 0; k < 3; k++) begin
        port = m % 4;
        other = (port + 1 + (m / 4 + k) % 3) % 4;
        third = (port + 1) % 4 == other ? (port + 2) % 4 : (port + 1) % 4;
        bank = 2 * ((m + k) % 4) + 1;
        word = (53 * (3 * m + k) + 11) % 256;
        bench.push_request(port, bench.hazard_request(writers[m / 6], word * 8 + bank));
        bench.push_request(port, bench.hazard_request(fillers[k], (word ^ 8'h01) * 8 + bank));
        bench.push_request(port, bench.hazard_request(fillers[(k + 1) % 3], (word ^ 8'h80) * 8 + bank));
        for (int j = 0; j < k; j++) bench.push_request(other, bench.hazard_request(fillers[(j + m) % 3], (word ^ (2 << j)) * 8 + bank));
        bench.push_request(other, bench.hazard_request(readers[m % 6], word * 8 + bank));
        if ((m + k) % 2 == 1) begin
          bench.push_request(third, bench.hazard_request(fillers[m % 3], (word ^ 8'h10) * 8 + bank));
          bench.push_request(third, bench.hazard_request(readers[(m + k) % 6], word * 8 + bank));
        end
        wait_idle();
      end
    end

    // Every pairing at every distance, on one port and across ports
    for (int writer = 0; writer < 2; writer++) begin
      for (int reader = 0; reader < 2; reader++) begin
        for (int distance = 1; distance <= 4; distance++) begin
          $display("hazards: %s then %s at distance %0d, %0d on one port and %0d across ports",
                   writer ? "atomic" : "store", reader ? "atomic" : "load", distance,
                   bench.model.read_distance[writer][reader][0][distance] - baseline[writer][reader][0][distance],
                   bench.model.read_distance[writer][reader][1][distance] - baseline[writer][reader][1][distance]);
          bench.expect_true(bench.model.read_distance[writer][reader][0][distance] > baseline[writer][reader][0][distance]
                            && bench.model.read_distance[writer][reader][1][distance] > baseline[writer][reader][1][distance],
                            "back-to-back pairing at every distance");
        end
      end
    end
  endtask

  task automatic test_hazards();
    int pairs [16][2];
    int addr;
    int count;
    bench.configure(0, 2048, bench.format_table(0, 1, 2, 0, 0, 0, 0, 0));
    wait_idle();
    // store/load, store/atomic, atomic/load, atomic/formatted loads, atomic/atomic, formatted stores, load/store
    pairs = '{'{0, 1}, '{0, 2}, '{2, 1}, '{2, 3}, '{8, 4}, '{2, 2}, '{9, 5}, '{6, 1},
              '{6, 3}, '{7, 4}, '{7, 5}, '{10, 0}, '{1, 0}, '{5, 8}, '{6, 7}, '{8, 6}};
    count = 0;
    for (int k = 0; k < 16; k++) begin
      for (int distance = 0; distance < 4; distance++) begin
        addr = (count % 256) * 8 + count % 8;
        count++;
        // Two ports in one cycle and across cycles, both arbitration orders
        hazard_case(pairs[k][0], pairs[k][1], 1, distance, 1, 2, addr);
        addr = (count % 256) * 8 + count % 8;
        count++;
        hazard_case(pairs[k][0], pairs[k][1], pairs[(k + 5) % 16][0], distance, 2, distance == 0 ? 1 : 2, addr);
      end
    end

    // Chains of three at distance one
    for (int k = 0; k < 16; k++) begin
      addr = (300 + k) * 8 + k % 8;
      bench.store(3, addr, bench.random128());
      wait_cycles(2);
      bench.push_request(0, bench.hazard_request(pairs[k][0], addr));
      bench.push_request(0, bench.hazard_request(pairs[k][1], addr));
      bench.push_request(0, bench.hazard_request(pairs[(k + 3) % 16][0], addr));
      bench.push_request(0, bench.hazard_request(3 + k % 2, addr));
      bench.push_request(1, bench.hazard_request(pairs[(k + 7) % 16][1], addr));
      wait_idle();
    end

    back_to_back_hazards();

    // Dense random traffic on one word per bank
    for (int n = 0; n < 300; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (bench.req_queue[p].size() < 2 && bench.random_below(100) < 60)
          bench.push_request(p, bench.hazard_request(bench.random_below(11), 1000 * 8 + bench.random_below(2) + 8 * bench.random_below(2)));
      end
      tick();
    end
    wait_idle();
  endtask

  // ATOMICS
  task automatic test_atomics();
    logic [31:0] edges [14];
    logic [3:0] ops [9];
    logic [127:0] old_value;
    logic [127:0] operand;
    logic [15:0] mask;
    int pair;
    int addr;
    int port;
    edges = '{32'h0000_0000, 32'h0000_0001, 32'h0000_0002, 32'h7FFF_FFFF, 32'h8000_0000, 32'h8000_0001,
              32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'h7FFF_FFFE, 32'h0000_0080, 32'h0000_00FF, 32'h0000_FFFF,
              32'h1234_5678, 32'hEDCB_A987};
    ops = '{OP_EXCHANGE, OP_ADD, OP_SMIN, OP_SMAX, OP_UMIN, OP_UMAX, OP_AND, OP_OR, OP_XOR};
    bench.configure(1, 2048, bench.format_table(0, 1, 2, 3, 1, 2, 1, 2));
    wait_idle();
    for (int o = 0; o < 9; o++) begin
      for (int k = 0; k < 49; k++) begin
        for (int lane = 0; lane < 4; lane++) begin
          pair = 4 * k + lane;
          old_value[32 * lane +: 32] = edges[pair / 14];
          operand[32 * lane +: 32] = edges[pair % 14];
        end
        case (k % 4)
          0: mask = 16'hFFFF;
          1: mask = 16'(bench.random32());
          2: mask = 16'hFFFF;
          default: mask = (k % 8 == 3) ? 16'h0000 : 16'h8421;
        endcase
        port = k % 4;
        addr = (k / 8 + 16 * o) * 8 + k % 8;
        bench.store(port, addr, old_value);
        bench.atomic(port, ops[o], addr, operand, mask);
        bench.load(port, addr, bench.random_below(8), bench.random_below(4));
      end
      wait_idle();
    end
    // Back-to-back atomics on one word from all ports
    for (int o = 0; o < 9; o++) begin
      addr = (200 + o) * 8 + o % 8;
      bench.store(0, addr, {edges[o], edges[o + 1], edges[o + 2], edges[o + 3]});
      wait_cycles(1);
      for (int p = 0; p < PORTS; p++) begin
        bench.atomic(p, ops[o], addr, {edges[13 - p], edges[p + 4], edges[p], edges[p + 9]}, p == 1 ? 16'h3C3C : 16'hFFFF);
        bench.atomic(p, ops[(o + p + 1) % 9], addr, bench.random128());
      end
      bench.load(1, addr);
      wait_idle();
    end
  endtask

  // FORMATS
  task automatic test_formats();
    logic [15:0] halves [24];
    logic [31:0] to_half [40];
    logic [31:0] to_byte [28];
    logic [127:0] data;
    logic [31:0] value;
    int addr;
    int port;
    int count;
    halves = '{16'h0000, 16'h8000, 16'h0001, 16'h8001, 16'h0200, 16'h03FF, 16'h0400, 16'h3C00,
               16'hBC00, 16'h3555, 16'h7BFF, 16'hFBFF, 16'h7C00, 16'hFC00, 16'h7C01, 16'h7E00,
               16'h7DFF, 16'hFFFF, 16'hFE00, 16'h0155, 16'h83FF, 16'h0401, 16'h5BFF, 16'hC000};
    to_half = '{32'h3F80_0000, 32'hBF80_0000, 32'h0000_0000, 32'h8000_0000, 32'h477F_E000, 32'h477F_EF00,
                32'h477F_F000, 32'hC77F_F000, 32'h4780_0000, 32'h501502F9, 32'hD01502F9, 32'h3F80_1000,
                32'h3F80_3000, 32'h3F80_1001, 32'h3380_0000, 32'h3300_0000, 32'h3300_0001, 32'h33C0_0000,
                32'h3880_0000, 32'h387F_C000, 32'h387F_E000, 32'h387F_F000, 32'h387F_FFFF, 32'h0000_0001,
                32'h807F_FFFF, 32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'h7F80_0001, 32'hFFFF_FFFF,
                32'h7FA0_2000, 32'hB380_0000, 32'hB300_0000, 32'h3840_0000, 32'h3401_0000, 32'h3A00_3000,
                32'h4480_1000, 32'h4480_3000, 32'h4000_0000, 32'hC2F6_E979};
    to_byte = '{32'h7FC0_0000, 32'hFFC0_0000, 32'h8000_0000, 32'h0000_0000, 32'hBF80_0000, 32'hFF80_0000,
                32'h7F80_0000, 32'h3F80_0000, 32'h4000_0000, 32'h3F7F_FF58, 32'h3F00_0000, 32'h3B80_8081,
                32'h3B00_8081, 32'h3F7F_7F7F, 32'h0000_0001, 32'h3F7F_FFFF, 32'h3F7F_0000, 32'h3B00_0000,
                32'h3B80_0000, 32'h3EFF_FFFF, 32'h3F00_0001, 32'h3E80_0000, 32'h3F40_0000, 32'h3C00_0000,
                32'h3F7E_FEFF, 32'h3F7F_8080, 32'h3F7F_0101, 32'h7F7F_FFFF};
    bench.configure(2, 2048, bench.format_table(0, 1, 2, 3, 1, 2, 0, 3));
    wait_idle();

    // fp16 loads of every class, in every lane of every bank
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 12; k++) begin
        for (int lane = 0; lane < 4; lane++) begin
          data[32 * lane +: 16] = halves[(2 * (k + lane)) % 24];
          data[32 * lane + 16 +: 16] = halves[(2 * (k + lane) + 1) % 24];
        end
        addr = (10 + k) * 8 + b;
        bench.store(b % 4, addr, data);
        bench.load(b % 4, addr, 1, 0);
        bench.load(b % 4, addr, 4, 3);
        if (k % 4 == 0) bench.load(b % 4, addr, 0, 0);
      end
    end
    wait_idle();

    // fp16 subnormals with the leading one at every mantissa bit, in every lane of every bank
    for (int b = 0; b < BANKS; b++) begin
      for (int leading = 0; leading < 10; leading++) begin
        for (int lane = 0; lane < 4; lane++) begin
          data[32 * lane +: 16] = {bench.random32() & 32'h8000, 6'd0, 10'(1 << ((leading + lane) % 10))}
                                  | 16'((bench.random32() & ((1 << ((leading + lane) % 10)) - 1)));
          data[32 * lane + 16 +: 16] = {bench.random32() & 32'h8000, 6'd0, 10'(1 << ((leading + 2 * lane + 5) % 10))}
                                       | 16'((bench.random32() & ((1 << ((leading + 2 * lane + 5) % 10)) - 1)));
        end
        addr = (30 + leading) * 8 + b;
        bench.store(b % 4, addr, data);
        bench.load(b % 4, addr, 1, 0);
        bench.load(b % 4, addr, 4, 1);
      end
    end
    for (int k = 0; k < 24; k++) begin
      addr = (20 + k) * 8 + k % 8;
      port = k % 4;
      bench.store(port, addr, bench.random128());
      bench.load(port, addr, 1, bench.random_below(4));
      bench.load(port, addr, 4, bench.random_below(4));
    end
    wait_idle();

    // unorm8 loads of all 256 codes in every bank, each code in a different lane from bank to bank
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 16; k++) begin
        for (int i = 0; i < 16; i++) data[8 * ((i + 4 * b + k) % 16) +: 8] = 8'(16 * k + i);
        addr = (50 + k) * 8 + b;
        bench.store(b % 4, addr, data);
        for (int component = 0; component < 4; component++) bench.load(b % 4, addr, component % 2 == 0 ? 2 : 5, component);
      end
    end
    wait_idle();

    // fp16 stores whose results are subnormal at every shift, in every lane of every bank
    for (int b = 0; b < BANKS; b++) begin
      for (int shift = 0; shift < 12; shift++) begin
        for (int lane = 0; lane < 4; lane++) data[32 * lane +: 32] = {bench.random32() & 32'h8000_0000 | 32'(8'(101 + (shift + 3 * lane) % 12)) << 23 | bench.random32() & 32'h007F_FFFF};
        addr = (70 + shift) * 8 + b;
        bench.store(b % 4, addr, bench.random128());
        bench.store(b % 4, addr, data, 16'hFFFF, shift % 2 == 0 ? 1 : 4, shift % 2);
        bench.load(b % 4, addr, 0, 0);
      end
    end
    wait_idle();

    // fp16 stores: rounding ties, overflow, subnormals, NaN, infinity, negatives
    count = 0;
    for (int k = 0; k < 10; k++) begin
      for (int component = 0; component < 2; component++) begin
        for (int lane = 0; lane < 4; lane++) data[32 * lane +: 32] = to_half[(4 * k + lane + component) % 40];
        addr = (80 + count) * 8 + count % 8;
        port = count % 4;
        count++;
        bench.store(port, addr, bench.random128());
        bench.store(port, addr, data, component == 0 ? 16'hFFFF : 16'hF7BF, component == 0 ? 1 : 4, component);
        bench.load(port, addr, 0, 0);
        bench.load(port, addr, 1, component);
        bench.load(port, addr, 4, 1 - component);
      end
    end
    for (int k = 0; k < 32; k++) begin
      addr = (120 + k) * 8 + k % 8;
      port = k % 4;
      bench.store(port, addr, bench.random128());
      bench.store(port, addr, bench.random_float_lanes(), 16'hFFFF, 1, bench.random_below(4));
      bench.load(port, addr, 6, 0);
      bench.load(port, addr, 1, bench.random_below(4));
    end
    wait_idle();

    // fp16 stores with a subnormal result decided by one sticky bit, in every lane of every bank
    // The guard bit is set and the kept result is even, so a lost sticky bit rounds down as a tie.
    // Exponent 103 is left out because its kept result is always odd.
    count = 0;
    for (int shift = 0; shift < 11; shift++) begin
      if (shift == 9) continue;
      for (int sticky = 0; sticky < 13 + shift && sticky < 23; sticky++) begin
        value = {1'b0, 8'(112 - shift), 23'(1 << sticky)};
        if (shift < 9) value[13 + shift] = 1'b1;
        for (int b = 0; b < BANKS; b++) begin
          for (int lane = 0; lane < 4; lane++) data[32 * lane +: 32] = value | (bench.random32() & 32'h8000_0000);
          addr = (100 + count % 16) * 8 + b;
          bench.store(b % 4, addr, data, 16'hFFFF, count % 2 == 0 ? 1 : 4, count % 2);
          bench.load(b % 4, addr, 0, 0);
        end
        count++;
      end
    end
    wait_idle(1000);

    // unorm8 stores: clamping, ties, NaN, negatives, subnormals
    count = 0;
    for (int k = 0; k < 7; k++) begin
      for (int component = 0; component < 4; component++) begin
        for (int lane = 0; lane < 4; lane++) data[32 * lane +: 32] = to_byte[(4 * k + lane + 3 * component) % 28];
        addr = (160 + count) * 8 + count % 8;
        port = count % 4;
        count++;
        bench.store(port, addr, bench.random128());
        bench.store(port, addr, data, component == 2 ? 16'hDFFF : 16'hFFFF, component % 2 == 0 ? 2 : 5, component);
        bench.load(port, addr, 0, 0);
        bench.load(port, addr, 2, component);
        bench.load(port, addr, 5, (component + 1) % 4);
      end
    end
    for (int k = 0; k < 32; k++) begin
      addr = (200 + k) * 8 + k % 8;
      port = k % 4;
      bench.store(port, addr, bench.random128());
      for (int lane = 0; lane < 4; lane++) data[32 * lane +: 32] = {1'b0, 8'(118 + bench.random_below(9)), 23'(bench.random32())};
      bench.store(port, addr, bench.random_below(2) == 0 ? data : bench.random_float_lanes(), 16'hFFFF, 2, bench.random_below(4));
      bench.load(port, addr, 0, 0);
      bench.load(port, addr, 5, bench.random_below(4));
    end
    wait_idle();

    // Reserved field code acts as fp32
    for (int k = 0; k < 8; k++) begin
      addr = (240 + k) * 8 + k;
      bench.store(k % 4, addr, bench.random128(), 16'(bench.random32()), k % 2 == 0 ? 3 : 7, bench.random_below(4));
      bench.load(k % 4, addr, k % 2 == 0 ? 7 : 3, bench.random_below(4));
      bench.load(k % 4, addr, 1, bench.random_below(4));
    end
    wait_idle();

    // A workgroup address ignores the field
    bench.configure(3, 1024, bench.format_table(1, 1, 2, 2, 1, 2, 1, 2));
    wait_idle();
    for (int k = 0; k < 8; k++) begin
      addr = 1024 + 8 * k + k;
      bench.store(k % 4, addr, bench.random_float_lanes(), 16'hFFFF, k % 8, k % 4);
      bench.load(k % 4, addr, (k + 1) % 8, (k + 2) % 4);
      addr = 1023 - 8 * k - k;
      bench.store(k % 4, addr, bench.random_float_lanes(), 16'hFFFF, k % 8, k % 4);
      bench.load(k % 4, addr, 0, 0);
    end
    wait_idle();
  endtask

  // CONFIGURATION
  task automatic probe(int addr, int port = 0);
    bench.store(port, addr, bench.random128(), 16'hFFFF, 0, 0);
    bench.store(port, addr, bench.random_float_lanes(), 16'hFFFF, 1, 1);
    bench.load(port, addr, 1, 0);
    bench.load(port, addr, 0, 0);
    wait_idle();
  endtask

  task automatic test_config();
    // Reserved operations: no effect and no response
    for (int b = 0; b < 4; b++) bench.store(b, 90 * 8 + b, bench.random128());
    wait_idle();
    for (int k = 0; k < 4; k++) begin
      bench.push_request(3, bench.make_request(4'(4 + k), 90 * 8 + k, k, k, bench.random128(), 16'hFFFF));
      wait_cycles(3);
    end
    for (int b = 0; b < 4; b++) bench.load(b, 90 * 8 + b);
    wait_idle();

    // Reserved operations between requests of one port and beside a competing port take no bank cycle
    for (int k = 0; k < 3; k++) begin
      bench.store(0, 91 * 8 + 1, bench.random128());
      bench.push_request(0, bench.make_request(4'(4 + k), 91 * 8 + 1, k, k, bench.random128(), 16'hFFFF));
      bench.load(0, 91 * 8 + 1);
      bench.push_request(1, bench.make_request(4'(5 + k), 92 * 8 + 1, k, k, bench.random128(), 16'hFFFF));
      bench.load(1, 91 * 8 + 1);
    end
    wait_idle();

    // Reset setting: split 0, every field fp32
    probe(0);
    probe(2047, 1);
    bench.configure(0, 2048, bench.format_table(0, 0, 0, 0, 0, 0, 0, 0));
    wait_idle();
    probe(5);

    // Split at 2047, 2048, 4095, 0 and 1
    bench.configure(1, 2047, bench.format_table(0, 1, 2, 0, 0, 0, 0, 0));
    wait_idle();
    probe(0);
    probe(2046, 1);
    probe(2047, 2);
    bench.configure(2, 2048, bench.format_table(0, 1, 2, 0, 0, 0, 0, 0));
    wait_idle();
    probe(2047, 3);
    bench.configure(3, 4095, bench.format_table(0, 1, 2, 0, 0, 0, 0, 0));
    wait_idle();
    probe(2047);
    probe(1024);
    bench.configure(0, 2049, bench.format_table(0, 1, 2, 0, 0, 0, 0, 0));
    wait_idle();
    probe(2047, 2);
    bench.configure(0, 0, bench.format_table(0, 1, 2, 0, 0, 0, 0, 0));
    wait_idle();
    probe(0, 1);
    bench.configure(0, 1, bench.format_table(0, 1, 2, 0, 0, 0, 0, 0));
    wait_idle();
    probe(0, 2);
    probe(1, 3);

    // Configuration beside other requests: they use the old setting, the next cycle the new one
    bench.configure(1, 2048, bench.format_table(0, 2, 1, 0, 0, 0, 0, 0));
    bench.store(0, 300 * 8 + 0, bench.random_float_lanes(), 16'hFFFF, 1, 1);
    bench.store(2, 300 * 8 + 2, bench.random_float_lanes(), 16'hFFFF, 2, 2);
    bench.load(3, 300 * 8 + 3, 1, 1);
    tick();
    bench.store(0, 301 * 8 + 0, bench.random_float_lanes(), 16'hFFFF, 1, 1);
    bench.store(1, 301 * 8 + 1, bench.random_float_lanes(), 16'hFFFF, 1, 3);
    bench.store(2, 301 * 8 + 2, bench.random_float_lanes(), 16'hFFFF, 2, 2);
    bench.load(3, 301 * 8 + 3, 1, 1);
    wait_idle();
    for (int p = 0; p < PORTS; p++) begin
      bench.load(p, 300 * 8 + p, 0, 0);
      bench.load(p, 301 * 8 + p, 0, 0);
      bench.load(p, 300 * 8 + p, 2, p);
    end
    wait_idle();

    // Configuration behind requests still waiting in the skid buffers
    for (int k = 0; k < 4; k++) begin
      bench.store(0, (310 + k) * 8 + 3, bench.random_float_lanes(), 16'hFFFF, 1, 0);
      bench.store(1, (320 + k) * 8 + 3, bench.random_float_lanes(), 16'hFFFF, 1, 1);
      bench.load(2, (310 + k) * 8 + 3, 1, 0);
    end
    wait_cycles(2);
    bench.expect_true(bench.model.fifo_count[0] + bench.model.fifo_count[1] + bench.model.fifo_count[2] >= 4, "requests waiting at the skid buffers");
    bench.configure(3, 2048, bench.format_table(0, 0, 1, 0, 0, 0, 0, 0));
    wait_idle();
    for (int k = 0; k < 4; k++) begin
      bench.load(0, (310 + k) * 8 + 3, 0, 0);
      bench.load(1, (320 + k) * 8 + 3, 0, 0);
      bench.load(2, (320 + k) * 8 + 3, 1, 1);
    end
    wait_idle();

    // Configuration on a port whose skid buffer holds a request
    for (int k = 0; k < 3; k++) begin
      bench.load(0, (330 + k) * 8 + 4);
      bench.load(1, (330 + k) * 8 + 4);
    end
    bench.configure(1, 2048, bench.format_table(0, 1, 2, 0, 0, 0, 0, 0));
    bench.load(1, (331) * 8 + 4, 1, 1);
    wait_idle();

    // Two configurations in one cycle: the higher port wins
    bench.configure(0, 2048, bench.format_table(0, 2, 2, 0, 0, 0, 0, 0));
    bench.configure(3, 2048, bench.format_table(0, 1, 1, 0, 0, 0, 0, 0));
    wait_idle();
    probe(400 * 8 + 1, 1);
    bench.configure(1, 0, bench.format_table(0, 2, 2, 0, 0, 0, 0, 0));
    bench.configure(2, 2048, bench.format_table(0, 1, 2, 0, 0, 0, 0, 0));
    wait_idle();
    probe(401 * 8 + 2, 3);
    bench.configure(0, 0, bench.format_table(0, 0, 0, 0, 0, 0, 0, 0));
    bench.configure(1, 2048, bench.format_table(0, 2, 2, 0, 0, 0, 0, 0));
    bench.configure(2, 2048, bench.format_table(0, 2, 1, 0, 0, 0, 0, 0));
    bench.configure(3, 1024, bench.format_table(0, 1, 1, 0, 0, 0, 0, 0));
    wait_idle();
    probe(402 * 8 + 3, 0);
    probe(1030, 2);
    bench.configure(2, 2048, bench.format_table(0, 1, 1, 0, 0, 0, 0, 0));
    bench.configure(1, 0, bench.format_table(0, 2, 2, 0, 0, 0, 0, 0));
    bench.store(0, 403 * 8, bench.random_float_lanes(), 16'hFFFF, 1, 1);
    bench.store(3, 403 * 8 + 3, bench.random_float_lanes(), 16'hFFFF, 2, 1);
    wait_idle();
    probe(404 * 8 + 4, 0);
    for (int p = 0; p < PORTS; p++) bench.load(p, 403 * 8 + p, 0, 0);
    wait_idle();
  endtask

  // STORES OF GRANTED QUADS
  // Requests to other words of one bank on the given ports, to keep the bank busy
  task automatic keep_bank_busy(int bank, bit [3:0] ports);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p] && bench.req_queue[p].size() < 2) begin
        if (bench.random_below(2) == 0) bench.load(p, (200 + bench.random_below(16)) * 8 + bank);
        else bench.store(p, (200 + bench.random_below(16)) * 8 + bank, bench.random128(), 16'(bench.random32()));
      end
    end
  endtask

  // One request at a time on a port, so that it takes its turns at the bank and runs empty soon after it stops
  task automatic keep_one_request(int bank, int port);
    if (bench.req_queue[port].size() == 0 && bench.model.fifo_count[port] == 0) bench.load(port, (200 + bench.random_below(16)) * 8 + bank);
  endtask

  // Quad A stores to a pixel while all four ports keep its bank busy. The store is offered in the cycle after its
  // port was served, so that it waits behind one request to another word and then at the skid buffer head. The load
  // port stops adding traffic at the same time and runs empty. The sender releases A in the cycle in which the store
  // is acknowledged, and B, the next quad at the position, loads the pixel on the load port in the cycle in which its
  // grant is shown. The load must return A's data. Released at the store's handshake instead, A would let B's load
  // reach the bank ahead of the store.
  task automatic release_after_acknowledgement(int store_port, int load_port, int bank, int round, output int head_wait,
                                               output int total_wait);
    int tag_a;
    int tag_b;
    int store_tag;
    int load_tag;
    int pixel;
    int waited;
    logic [127:0] data;
    pixel = (100 + round) * 8 + bank;
    bench.store(load_port, pixel, bench.random128());
    wait_idle();
    tag_a = bench.push_next_check(0, 1700 + round, 1);
    tag_b = bench.push_next_check(1, 1700 + round, 1);
    wait_grant(tag_a);

    for (int n = 0; n < 6 + round; n++) begin
      keep_bank_busy(bank, 4'hF & ~(4'b1 << load_port));
      keep_one_request(bank, load_port);
      tick();
    end
    waited = 0;
    while (!(bench.model.last_served[store_port] && bench.req_queue[store_port].size() == 0 && bench.model.fifo_count[store_port] == 1)) begin
      keep_bank_busy(bank, 4'hF & ~(4'b1 << store_port) & ~(4'b1 << load_port));
      keep_one_request(bank, load_port);
      tick();
      waited++;
      if (waited > 40) begin
        bench.fail("store port never reached one waiting request");
        bench.finish_run();
      end
    end
    data = bench.random128();
    bench.store(store_port, pixel, data);
    store_tag = bench.last_tag(store_port);
    waited = 0;
    while (!bench.response_seen[store_port][store_tag]) begin
      keep_bank_busy(bank, 4'hF & ~(4'b1 << load_port));
      tick();
      waited++;
      if (waited > 40) begin
        bench.fail("store of quad A was never acknowledged");
        bench.finish_run();
      end
    end
    head_wait = bench.response_head_wait[store_port][store_tag];
    total_wait = int'(bench.response_cycle[store_port][store_tag] - bench.accept_cycle_of_tag[store_port][store_tag]) - 7;
    bench.expect_true(bench.response_data[store_port][store_tag] == '0, "acknowledgement with zero data");
    bench.release_tag(0, tag_a);

    waited = 0;
    while (!bench.grant_seen[tag_b]) begin
      keep_bank_busy(bank, 4'hF & ~(4'b1 << load_port));
      tick();
      waited++;
      if (waited > 40) begin
        bench.fail("quad B was never granted");
        bench.finish_run();
      end
    end
    bench.load(load_port, pixel);
    load_tag = bench.last_tag(load_port);
    while (!bench.response_seen[load_port][load_tag]) begin
      keep_bank_busy(bank, 4'hF & ~(4'b1 << load_port));
      tick();
    end
    if (bench.response_data[load_port][load_tag] != data)
      bench.fail($sformatf("quad B loaded %h on port %0d, quad A stored %h on port %0d", bench.response_data[load_port][load_tag],
                           load_port, data, store_port));
    bench.release_tag(1, tag_b);
    wait_idle();
    drain_scoreboard();
  endtask

  // Raster-order blend: sixteen quads at four pixels of one bank, four a pixel in sequence order. A granted quad
  // loads its pixel, stores it back plus one in every lane on another port, and is released in the cycle in which
  // the store is acknowledged. Two ports keep the bank busy, so stores wait at their skid buffer heads. Each quad
  // must find the number of quads before it at its pixel.
  task automatic blend_in_raster_order(int bank, output int longest_wait);
    int tags [16];
    int state [16];
    int load_port [16];
    int store_port [16];
    int request_tag [16];
    int finished;
    int waited;
    logic [127:0] value;
    for (int k = 0; k < 4; k++) bench.store(k, (120 + k) * 8 + bank, '0);
    wait_idle();
    for (int q = 0; q < 16; q++) begin
      tags[q] = bench.push_next_check(q % 2, 1800 + q % 4, 2);
      state[q] = 0;
    end
    finished = 0;
    waited = 0;
    longest_wait = 0;
    while (finished < 16) begin
      keep_bank_busy(bank, 4'b1100);
      for (int q = 0; q < 16; q++) begin
        case (state[q])
          0: begin
            if (bench.grant_seen[tags[q]]) begin
              load_port[q] = bench.random_below(PORTS);
              bench.load(load_port[q], (120 + q % 4) * 8 + bank);
              request_tag[q] = bench.last_tag(load_port[q]);
              state[q] = 1;
            end
          end
          1: begin
            if (bench.response_seen[load_port[q]][request_tag[q]]) begin
              value = bench.response_data[load_port[q]][request_tag[q]];
              if (value != {4{32'(q / 4)}}) bench.fail($sformatf("quad %0d found %h at its pixel", q, value));
              store_port[q] = (load_port[q] + 1 + bench.random_below(PORTS - 1)) % PORTS;
              bench.store(store_port[q], (120 + q % 4) * 8 + bank,
                          {value[127:96] + 32'd1, value[95:64] + 32'd1, value[63:32] + 32'd1, value[31:0] + 32'd1});
              request_tag[q] = bench.last_tag(store_port[q]);
              state[q] = 2;
            end
          end
          2: begin
            if (bench.response_seen[store_port[q]][request_tag[q]]) begin
              if (bench.response_head_wait[store_port[q]][request_tag[q]] > longest_wait)
                longest_wait = bench.response_head_wait[store_port[q]][request_tag[q]];
              bench.release_tag(q % 2, tags[q]);
              state[q] = 3;
              finished++;
            end
          end
          default: ;
        endcase
      end
      tick();
      waited++;
      if (waited > 1500) begin
        bench.fail("raster-order blend did not finish");
        bench.finish_run();
      end
    end
    wait_idle();
    for (int k = 0; k < 4; k++) bench.load(k, (120 + k) * 8 + bank);
    wait_idle();
    drain_scoreboard();
    for (int k = 0; k < 4; k++) begin
      if (bench.response_data[k][bench.last_tag(k)] != {4{32'd4}}) bench.fail($sformatf("pixel %0d ends at %h", k, bench.response_data[k][bench.last_tag(k)]));
    end
  endtask

  task automatic test_store_acknowledgement();
    int head_wait;
    int total_wait;
    int shortest_head_wait;
    int shortest_total_wait;
    int longest_wait;
    shortest_head_wait = 100;
    shortest_total_wait = 100;
    for (int k = 0; k < 12; k++) begin
      release_after_acknowledgement(k % 4, (k + 2 + k / 8) % 4, 3 + k % 2, k, head_wait, total_wait);
      if (head_wait < shortest_head_wait) shortest_head_wait = head_wait;
      if (total_wait < shortest_total_wait) shortest_total_wait = total_wait;
    end
    $display("ordering: every store of quad A waited at least %0d cycles, %0d of them at its skid buffer head",
             shortest_total_wait, shortest_head_wait);
    bench.expect_true(shortest_total_wait >= 5 && shortest_head_wait >= 2, "quad A's store waits behind the other ports");
    blend_in_raster_order(6, longest_wait);
    $display("ordering: blend stores waited up to %0d cycles at the skid buffer head", longest_wait);
    bench.expect_true(longest_wait >= 1, "blend stores wait at their skid buffer heads");
  endtask

  // ORDERING
  // A check sequence whose compare with entry_value is decided at one node of a comparison over bits 14 to 0
  // (bits low to low + width - 1). The node's upper half makes the check older than the entry (wrap 0) or younger
  // by 2^15 or more with the other top bit (wrap 1), and its lower half points the other way.
  function automatic logic [15:0] node_case(logic [15:0] entry_value, int low, int width, bit wrap);
    logic [15:0] value;
    bit found_upper;
    bit found_lower;
    value = entry_value;
    found_upper = 1'b0;
    found_lower = 1'b0;
    for (int j = 14; j >= 0; j--) begin
      if (j < low + width && j >= low + width / 2 && !found_upper && entry_value[j] != wrap) begin
        value[j] = wrap;
        found_upper = 1'b1;
      end
      if (j < low + width / 2 && j >= low && !found_lower && entry_value[j] == wrap) begin
        value[j] = ~wrap;
        found_lower = 1'b1;
      end
    end
    value[15] = wrap;
    return value;
  endfunction

  // Plan of the deciding-bit sweep: bits 14 to 0 twice, four rounds a bit (same or flipped bit 15, each with both
  // lane flips). The extra round 60 moves the second pass to the other half of the scoreboard. Bit -1 ends it.
  function automatic void sweep_plan(int round, output int bit_index, output bit wrap, output bit flip);
    int step;
    step = (round <= 60) ? round : round - 61;
    bit_index = (round == 60) ? 0 : 14 - step / 4;
    wrap = (round == 60) ? 1'b0 : step[0];
    flip = (round == 60) ? 1'b0 : step[1];
    if (round > 120) bit_index = -1;
  endfunction

  task automatic test_ordering();
    int tag_a;
    int tag_b;
    int tag_c;
    int tag_d;
    int tag_x;
    int tags [8];
    int held [SB_DEPTH];
    logic [15:0] table_entry [5] = '{16'hFFF0, 16'h0005, 16'h1234, 16'h0010, 16'h0010};
    logic [15:0] table_check [5] = '{16'h0005, 16'hFFF0, 16'h1234, 16'h8010, 16'h8011};
    int blocked [SB_DEPTH];
    int fill;
    int pairs;
    int x_entry;
    int limit;
    int filler_position [SB_DEPTH];
    int next_position;
    int j;
    int x;
    int z;
    int refill [4];
    int j2;
    logic [15:0] sweep_value [SB_DEPTH / 2];
    logic [15:0] next_value;
    logic [15:0] above;
    int sweep_tags [SB_DEPTH / 2];
    int sweep_bit;
    bit sweep_wrap;
    bit sweep_flip;
    int next_bit;
    bit next_wrap;
    bit next_flip;
    int entry;
    int order [SB_DEPTH];
    int other;
    int swap;
    int base;
    int distance;
    int first_sequence [8];
    int bit_index;
    int fillers [SB_DEPTH / 2];
    logic [15:0] entry_value;
    int second_sequence [8];
    int waiter;
    int accepted;

    // Dependency on the same position and group only
    tag_a = bench.push_check(0, 17, 10, 0);
    tick();
    tag_b = bench.push_check(0, 17, 11, 0);
    tag_c = bench.push_check(1, 17, 12, 1);
    tick();
    tag_d = bench.push_check(0, 18, 13, 0);
    wait_cycles(10);
    bench.expect_true(bench.grant_seen[tag_a] && !bench.grant_seen[tag_b] && bench.grant_seen[tag_c]
                      && bench.grant_seen[tag_d], "only the same position and group waits");
    bench.release_tag(0, tag_a);
    wait_grant(tag_b);
    bench.expect_true(bench.grant_cycle_of_tag[tag_b] > bench.release_cycle_of_id[bench.grant_id_of_tag[tag_a]],
                      "grant after release");
    drain_scoreboard();

    // Both lanes in one cycle: lane 0 waits for an older lane 1, equal sequences never wait
    tag_a = bench.push_check(0, 40, 21, 2);
    tag_b = bench.push_check(1, 40, 20, 2);
    tick();
    tag_c = bench.push_check(0, 41, 30, 3);
    tag_d = bench.push_check(1, 41, 31, 3);
    tick();
    tags[0] = bench.push_check(0, 42, 40, 1);
    tags[1] = bench.push_check(1, 42, 40, 1);
    tick();
    tags[2] = bench.push_check(1, 43, 41, 0);
    wait_cycles(8);
    bench.expect_true(!bench.grant_seen[tag_a] && bench.grant_seen[tag_b] && bench.grant_seen[tag_c]
                      && !bench.grant_seen[tag_d], "lanes of one cycle depend both ways");
    bench.expect_true(bench.grant_seen[tags[0]] && bench.grant_seen[tags[1]]
                      && bench.grant_cycle_of_tag[tags[0]] == bench.grant_cycle_of_tag[tags[1]],
                      "equal sequences granted together");
    bench.release_tag(0, tag_b);
    bench.release_tag(1, tag_c);
    wait_grant(tag_a);
    wait_grant(tag_d);
    drain_scoreboard();

    // Oldest first when several become grantable at once: entries 7, 3, 1, 0 in age order wait on entry 6
    for (int k = 0; k < 6; k++) held[k] = bench.push_check(k % 2, 200 + k, int'(bench.next_sequence) + k, 0);
    bench.next_sequence = bench.next_sequence + 16'd6;
    wait_cycles(8);
    for (int k = 0; k < 6; k++) bench.expect_true(bench.grant_seen[held[k]] && bench.grant_id_of_tag[held[k]] == k, "entries 0 to 5 held");
    tag_x = bench.push_check(0, 300, 500, 0);
    wait_grant(tag_x);
    tags[0] = bench.push_check(0, 300, 501, 0);
    wait_cycles(3);
    bench.release_tag(0, held[3]);
    wait_cycles(2);
    tags[1] = bench.push_check(1, 300, 501, 0);
    wait_cycles(1);
    bench.release_tag(1, held[1]);
    wait_cycles(2);
    tags[2] = bench.push_check(0, 300, 501, 0);
    wait_cycles(1);
    bench.release_tag(0, held[0]);
    wait_cycles(2);
    tags[3] = bench.push_check(1, 300, 501, 0);
    wait_cycles(4);
    for (int k = 0; k < 4; k++) bench.expect_true(!bench.grant_seen[tags[k]], "four checks wait on one entry");
    bench.release_tag(1, tag_x);
    wait_grant(tags[3]);
    bench.expect_true(bench.grant_id_of_tag[tags[0]] == 7 && bench.grant_id_of_tag[tags[1]] == 3
                      && bench.grant_id_of_tag[tags[2]] == 1 && bench.grant_id_of_tag[tags[3]] == 0,
                      "allocation into the lowest free entries");
    bench.expect_true(bench.grant_cycle_of_tag[tags[0]] == bench.grant_cycle_of_tag[tags[1]]
                      && bench.grant_lane_of_tag[tags[0]] == 0
                      && bench.grant_cycle_of_tag[tags[2]] == bench.grant_cycle_of_tag[tags[0]] + 1
                      && bench.grant_lane_of_tag[tags[2]] == 0
                      && bench.grant_cycle_of_tag[tags[3]] == bench.grant_cycle_of_tag[tags[2]], "oldest two granted first");
    drain_scoreboard();

    // Age order: blocked checks take freed entries in a set order and become grantable together when their
    // blocker X is released. The first four rounds walk up and down nearly every entry with X at either end, the
    // other two take random pairs. X always comes with a companion, since a lone check waits while one entry is
    // unreserved.
    fill = (SB_DEPTH - 2) & ~1;
    for (int round = 0; round < 6; round++) begin
      if (round == 1 || round == 2) begin
        tag_x = bench.push_next_check(0, 1199, 2);
        held[1] = bench.push_next_check(1, 1101, 2);
        for (int k = 2; k < fill + 2; k++) held[k] = bench.push_next_check(k % 2, 1100 + k, 2);
        x_entry = 0;
      end else begin
        for (int k = 0; k < fill; k++) held[k] = bench.push_next_check(k % 2, 1100 + k, 2);
        held[fill] = bench.push_next_check(0, 1100 + fill, 2);
        tag_x = bench.push_next_check(1, 1199, 2);
        x_entry = fill + 1;
      end
      wait_cycles(SB_DEPTH / 2 + 8);
      bench.expect_true(bench.grant_seen[tag_x] && bench.grant_id_of_tag[tag_x] == x_entry
                        && bench.model.held_entries() == fill + 2, "blocker and fillers held");
      pairs = (round < 4) ? fill / 2 : 6;
      case (round)
        0: for (int k = 0; k < fill; k++) order[k] = k;
        1: for (int k = 0; k < fill; k++) order[k] = fill + 1 - k;
        2: for (int k = 0; k < fill; k++) order[k] = k + 2;
        3: for (int k = 0; k < fill; k++) order[k] = fill - 1 - k;
        default: begin
          for (int k = 0; k < fill + 1; k++) order[k] = k;
          for (int k = fill; k > 0; k--) begin
            other = bench.random_below(k + 1);
            swap = order[k];
            order[k] = order[other];
            order[other] = swap;
          end
        end
      endcase
      for (int pair = 0; pair < pairs; pair++) begin
        bench.release_tag(0, held[order[2 * pair]]);
        bench.release_tag(1, held[order[2 * pair + 1]]);
        wait_cycles(2);
        blocked[2 * pair] = bench.push_check(0, 1199, int'(bench.next_sequence), 2);
        blocked[2 * pair + 1] = bench.push_check(1, 1199, int'(bench.next_sequence), 2);
        wait_cycles(2);
      end
      wait_cycles(4);
      bench.release_tag(0, tag_x);
      wait_grant(blocked[2 * pairs - 1]);
      for (int k = 0; k < 2 * pairs; k++) begin
        bench.expect_true(bench.grant_cycle_of_tag[blocked[k]] == bench.grant_cycle_of_tag[blocked[0]] + k / 2
                          && bench.grant_lane_of_tag[blocked[k]] == k % 2, "blocked checks granted in age order");
      end
      bench.next_sequence = bench.next_sequence + 16'd1;
      drain_scoreboard();
    end

    // Exactly two older grantable entries: entries j and j2 and entry k become grantable in one cycle with j and
    // j2 older, while every other entry holds a granted filler at its own position. For every k, j and j2 are
    // split across the halves of each node of the count tree in turn, so a count that loses the two at any node
    // lets k go in the same cycle as them.
    limit = SB_DEPTH & ~1;
    for (int e = 0; e < limit; e++) begin
      filler_position[e] = 2000 + e;
      void'(bench.push_next_check(e % 2, filler_position[e], 0));
    end
    next_position = 2000 + limit;
    wait_cycles(limit / 2 + 8);
    for (int k = 0; k < limit; k++) begin
      for (int half = 1; half < 64; half = half * 2) begin
        for (int node_base = 0; node_base < limit; node_base = node_base + 2 * half) begin
          j = node_base;
          while (j == k) j++;
          j2 = node_base + half;
          while (j2 == k) j2++;
          if (j >= node_base + half || j2 >= node_base + 2 * half || j2 >= limit) continue;
          x = limit - 1;
          while (x == k || x == j || x == j2) x--;
          z = x - 1;
          while (z == k || z == j || z == j2) z--;

          // j and j2 take two checks that wait for the filler in x, then k takes a third beside a new filler in z
          bench.push_release(0, j);
          bench.push_release(1, j2);
          wait_cycles(2);
          tag_a = bench.push_check(0, filler_position[x], int'(bench.next_sequence), 0);
          tag_b = bench.push_check(1, filler_position[x], int'(bench.next_sequence), 0);
          bench.push_release(0, k);
          bench.push_release(1, z);
          wait_cycles(2);
          if (k < z) begin
            tag_c = bench.push_check(0, filler_position[x], int'(bench.next_sequence), 0);
            void'(bench.push_check(1, next_position, int'(bench.next_sequence), 0));
          end else begin
            void'(bench.push_check(0, next_position, int'(bench.next_sequence), 0));
            tag_c = bench.push_check(1, filler_position[x], int'(bench.next_sequence), 0);
          end
          filler_position[z] = next_position;
          next_position++;
          bench.next_sequence = bench.next_sequence + 16'd1;
          wait_cycles(3);
          bench.push_release(0, x);
          wait_grant(tag_c);
          bench.expect_true(bench.grant_cycle_of_tag[tag_a] == bench.grant_cycle_of_tag[tag_b]
                            && bench.grant_cycle_of_tag[tag_c] == bench.grant_cycle_of_tag[tag_a] + 1
                            && bench.grant_id_of_tag[tag_a] == j && bench.grant_id_of_tag[tag_c] == k, "pair first, then k");

          // Refill: every entry holds a filler at its own position again
          bench.push_release(0, j);
          bench.push_release(1, j2);
          tick();
          bench.push_release(0, k);
          wait_cycles(2);
          refill = '{x, j, j2, k};
          refill.sort();
          for (int i = 0; i < 4; i++) begin
            filler_position[refill[i]] = next_position + i;
            void'(bench.push_check(i % 2, next_position + i, int'(bench.next_sequence), 0));
            bench.next_sequence = bench.next_sequence + 16'd1;
          end
          next_position = next_position + 4;
          wait_cycles(6);
        end
      end
    end
    drain_scoreboard();

    // Sequence compare over the whole 16-bit range, against a held entry and between the lanes of one cycle
    for (int n = 0; n < 24; n++) begin
      base = bench.random_below(65536);
      distance = 1 << bench.random_below(15);
      distance = distance + bench.random_below(distance);
      if (distance > 32767) distance = 32767;
      if (n % 3 == 0) begin
        tag_a = bench.push_check(0, 60, base, 1);
        wait_grant(tag_a);
        tag_b = bench.push_check(1, 60, base + distance, 1);
      end else begin
        tag_a = bench.push_check(n % 3 == 1 ? 1 : 0, 60, base, 1);
        tag_b = bench.push_check(n % 3 == 1 ? 0 : 1, 60, base + distance, 1);
        wait_grant(tag_a);
      end
      wait_cycles(6);
      bench.expect_true(!bench.grant_seen[tag_b], "younger sequence waits");
      bench.release_tag(0, tag_a);
      wait_grant(tag_b);
      drain_scoreboard();
    end
    bench.next_sequence = 16'd1;

    // Three entries short of full: checks on both lanes every cycle take exactly one pair
    for (int k = 0; k < SB_DEPTH - 3; k++) held[k] = bench.push_next_check(k % 2, 600 + k, 0);
    wait_cycles(SB_DEPTH / 2 + 8);
    bench.expect_true(bench.model.held_entries() == SB_DEPTH - 3 && bench.model.unreserved == 3, "all but three held");
    accepted = 0;
    for (int n = 0; n < 6; n++) begin
      for (int i = 0; i < ORDER_LANES; i++) if (bench.check_queue[i].size() == 0) void'(bench.push_next_check(i, 700 + 2 * n + i, 0));
      tick();
      if (bench.model.last_check_accept != 2'b00) accepted++;
    end
    bench.expect_true(accepted == 1 && bench.model.unreserved == 1 && !bench.model.exp_ord_ready, "one pair taken");
    for (int i = 0; i < ORDER_LANES; i++) bench.check_queue[i].delete();
    drain_scoreboard();

    // Two short of full, no release: one pair fills the scoreboard
    for (int k = 0; k < SB_DEPTH - 2; k++) held[k] = bench.push_next_check(k % 2, 600 + k, 0);
    wait_cycles(SB_DEPTH / 2 + 8);
    bench.expect_true(bench.model.held_entries() == SB_DEPTH - 2 && bench.model.unreserved == 2, "all but two held");
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < ORDER_LANES; i++) if (bench.check_queue[i].size() == 0) void'(bench.push_next_check(i, 700 + 2 * n + i, 0));
      tick();
    end
    bench.expect_true(bench.model.held_entries() == SB_DEPTH && bench.model.unreserved == 0 && !bench.model.exp_ord_ready,
                      "scoreboard full");

    // A duplicate release on both ports frees one entry only
    bench.push_release(0, bench.grant_id_of_tag[held[4]]);
    bench.push_release(1, bench.grant_id_of_tag[held[4]]);
    wait_cycles(6);
    bench.expect_true(bench.model.unreserved == 1 && !bench.model.exp_ord_ready, "duplicate release counted once");

    // Releases of a free entry, of entries beyond the depth and a stale duplicate are ignored
    bench.push_release(0, bench.grant_id_of_tag[held[4]], 1'b1);
    bench.push_release(1, SB_DEPTH + 2, 1'b1);
    wait_cycles(2);
    bench.push_release(1, 63, 1'b1);
    wait_cycles(4);
    bench.expect_true(bench.model.unreserved == 1 && !bench.model.exp_ord_ready, "ignored releases");

    // One more release lets one pair in
    bench.push_release(0, bench.grant_id_of_tag[held[5]]);
    wait_cycles(6);
    bench.expect_true(bench.model.unreserved == 0, "one pair accepted after the release");

    // Checks and releases every cycle, two releases in two cycles of three
    for (int n = 0; n < 24; n++) begin
      for (int i = 0; i < ORDER_LANES; i++) if (bench.check_queue[i].size() == 0) void'(bench.push_next_check(i, 800 + 2 * n + i, 0));
      if (bench.release_queue[0].size() == 0 && bench.release_queue[1].size() == 0) void'(bench.release_granted(n % 3 == 2 ? 1 : 2));
      tick();
    end
    for (int i = 0; i < ORDER_LANES; i++) bench.check_queue[i].delete();
    drain_scoreboard();

    // Two short of full with one granted entry released on both ports while pairs are offered
    for (int k = 0; k < SB_DEPTH - 2; k++) held[k] = bench.push_next_check(k % 2, 600 + k, 0);
    wait_cycles(SB_DEPTH / 2 + 8);
    bench.expect_true(bench.model.unreserved == 2, "all but two held");
    bench.push_release(0, bench.grant_id_of_tag[held[2]]);
    bench.push_release(1, bench.grant_id_of_tag[held[2]]);
    tick();
    accepted = 0;
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < ORDER_LANES; i++) if (bench.check_queue[i].size() == 0) void'(bench.push_next_check(i, 750 + 2 * n + i, 0));
      tick();
      if (bench.model.last_check_accept != 2'b00) accepted++;
    end
    bench.expect_true(accepted == 1 && bench.model.unreserved == 1 && !bench.model.exp_ord_ready, "duplicate release beside a pair");
    for (int i = 0; i < ORDER_LANES; i++) bench.check_queue[i].delete();
    drain_scoreboard();

    // One short of full, one of them waiting on another
    for (int k = 0; k < SB_DEPTH - 2; k++) held[k] = bench.push_next_check(k % 2, 900 + k, 1);
    wait_cycles(SB_DEPTH / 2 + 8);
    waiter = bench.push_next_check(0, 900 + 7, 1);
    wait_cycles(6);
    bench.expect_true(bench.model.held_entries() == SB_DEPTH - 1 && bench.model.unreserved == 1 && !bench.grant_seen[waiter],
                      "all but one held");
    for (int n = 0; n < 6; n++) begin
      for (int i = 0; i < ORDER_LANES; i++) if (bench.check_queue[i].size() == 0 && n < 3) void'(bench.push_next_check(i, 1000 + 2 * n + i, 1));
      if (n == 3) void'(bench.push_next_check(1, 1010, 1));
      tick();
    end
    bench.expect_true(bench.model.unreserved == 1 && !bench.model.exp_ord_ready, "no check accepted with one entry left");

    // Release of the waiting, ungranted entry and of the one free entry
    bench.push_release(0, SB_DEPTH - 1, 1'b1);
    bench.push_release(1, SB_DEPTH - 2, 1'b1);
    wait_cycles(5);
    bench.expect_true(bench.model.unreserved == 1 && !bench.model.exp_ord_ready && bench.model.held_entries() == SB_DEPTH - 1,
                      "ungranted and free releases ignored");
    bench.release_tag(1, held[7]);
    wait_grant(waiter);
    wait_cycles(4);
    for (int i = 0; i < ORDER_LANES; i++) bench.check_queue[i].delete();
    drain_scoreboard();

    // Sequence wrap: 0x0001 is younger than 0xFFFE and 0xFFFF
    tag_a = bench.push_check(0, 77, 16'hFFFE, 2);
    tick();
    tag_b = bench.push_check(0, 77, 16'hFFFF, 2);
    tick();
    tag_c = bench.push_check(1, 77, 16'h0001, 2);
    tick();
    tag_d = bench.push_check(0, 78, 16'h0003, 2);
    wait_cycles(8);
    bench.expect_true(bench.grant_seen[tag_a] && !bench.grant_seen[tag_b] && !bench.grant_seen[tag_c] && bench.grant_seen[tag_d],
                      "wrap dependency");
    bench.release_tag(0, tag_a);
    wait_grant(tag_b);
    wait_cycles(4);
    bench.expect_true(!bench.grant_seen[tag_c], "wrap order");
    bench.release_tag(1, tag_b);
    wait_grant(tag_c);
    drain_scoreboard();

    // Span just below 2^15
    tag_a = bench.push_check(0, 90, 16'h1000, 0);
    tick();
    tag_b = bench.push_check(1, 90, 16'h8FFF, 0);
    tag_c = bench.push_check(0, 90, 16'h8FFF, 1);
    wait_cycles(8);
    bench.expect_true(bench.grant_seen[tag_a] && !bench.grant_seen[tag_b] && bench.grant_seen[tag_c], "dependency across half the range");
    bench.release_tag(0, tag_a);
    wait_grant(tag_b);
    drain_scoreboard();
    bench.next_sequence = 16'h9100;

    // Outcomes outside the sender rules, as the sequence table of the specification gives them
    bench.exempt_sender_rules = 1'b1;
    for (int k = 0; k < 5; k++) begin
      tag_a = bench.push_check(0, 95, table_entry[k], 3);
      wait_grant(tag_a);
      tag_b = bench.push_check(1, 95, table_check[k], 3);
      wait_cycles(6);
      bench.expect_true(bench.grant_seen[tag_b] == (k != 0), "sequence table outcome");
      bench.release_tag(0, tag_a);
      wait_grant(tag_b);
      drain_scoreboard();
    end

    // A check older than a held entry at its position and group, sent after it, does not wait
    for (int n = 0; n < 24; n++) begin
      base = bench.random_below(65536);
      distance = 1 << bench.random_below(15);
      distance = distance + bench.random_below(distance);
      if (distance > 32767) distance = 32767;
      tag_a = bench.push_check(0, 61, base + distance, 1);
      wait_grant(tag_a);
      tag_b = bench.push_check(1, 61, base, 1);
      wait_grant(tag_b, 8);
      drain_scoreboard();
    end

    // The compare logic of every entry and both lanes, node by node. 0x6AAA and 0x1555 let every node other than
    // the one over bits 15 and 14 decide. Equal sequences, and sequences 2^15 apart, over all-ones and all-zero low
    // bits then show a stuck bit of either operand. None of these checks waits. Fillers push the held entries into
    // the upper half of the scoreboard in the second pass of each value.
    for (int phase = 0; phase < 8; phase++) begin
      case (phase / 2)
        0: entry_value = 16'h6AAA;
        1: entry_value = 16'h1555;
        2: entry_value = 16'h7FFF;
        default: entry_value = 16'h0000;
      endcase
      if (phase % 2 == 1) begin
        for (int k = 0; k < SB_DEPTH / 2; k++) fillers[k] = bench.push_check(k % 2, 3500 + k, 0, 0);
        wait_cycles(SB_DEPTH / 4 + 2);
      end
      for (int k = 0; k < SB_DEPTH / 2; k++) held[k] = bench.push_check(k % 2, 3200 + k, entry_value, 0);
      wait_cycles(SB_DEPTH / 4 + 8);
      if (phase % 2 == 1) begin
        for (int k = 0; k < SB_DEPTH / 2; k++) bench.release_tag(k % 2, fillers[k]);
        wait_cycles(SB_DEPTH / 4 + 4);
      end
      bench.expect_true(bench.model.held_entries() == SB_DEPTH / 2
                        && bench.grant_id_of_tag[held[0]] == (phase % 2) * (SB_DEPTH / 2), "compared entries held");
      bench.auto_release = 1'b1;
      bench.release_delay_min = 0;
      bench.release_delay_max = 0;
      for (int k = 0; k < 2 && phase >= 4; k++) begin
        for (int entry = 0; entry < SB_DEPTH / 2; entry++) begin
          void'(bench.push_check(0, 3200 + entry, {k[0], entry_value[14:0]}, 0));
          void'(bench.push_check(1, 3200 + entry, {k[0], entry_value[14:0]}, 0));
          tick();
        end
      end
      for (int width = 2; width <= 16 && phase < 4; width = width * 2) begin
        for (int low = 0; low < 16; low = low + width) begin
          if (low + width / 2 <= 14) begin
            bench.expect_true(!sequence_older(entry_value, node_case(entry_value, low, width, phase >= 2)),
                              "node case makes no dependency");
            for (int k = 0; k < SB_DEPTH / 2; k++) begin
              void'(bench.push_check(0, 3200 + k, node_case(entry_value, low, width, phase >= 2), 0));
              void'(bench.push_check(1, 3200 + k, node_case(entry_value, low, width, phase >= 2), 0));
              tick();
            end
          end
        end
      end
      while (bench.check_queue[0].size() != 0 || bench.check_queue[1].size() != 0) tick();
      wait_cycles(8);
      bench.auto_release = 1'b0;
      drain_scoreboard();
    end

    // Sequence compare in every entry and lane: pairs at their own positions, the second check sent eight cycles
    // after the first while the first is still held. In two cases of three the second is younger and the compare
    // is decided at a set bit, every bit in turn on both lanes; otherwise it is older by a random distance.
    bench.auto_release = 1'b1;
    bench.release_delay_min = 6;
    bench.release_delay_max = 9;
    bench.release_hold_percent = 0;
    for (int n = 0; n < 260; n++) begin
      if (n % 2 == 0 && n < 240) begin
        first_sequence[(n / 2) % 8] = bench.random_below(65536);
        if ((n / 2) % 3 != 2) begin
          bit_index = ((n / 2) / 2) % 15;
          first_sequence[(n / 2) % 8] = first_sequence[(n / 2) % 8] & ~(1 << bit_index);
          second_sequence[(n / 2) % 8] = first_sequence[(n / 2) % 8] | (1 << bit_index);
        end else begin
          distance = 1 << bench.random_below(15);
          distance = distance + bench.random_below(distance);
          if (distance > 32767) distance = 32767;
          second_sequence[(n / 2) % 8] = first_sequence[(n / 2) % 8] - distance;
        end
        void'(bench.push_check((n / 2) % 2, 3000 + n / 2, first_sequence[(n / 2) % 8], 0));
      end
      if (n % 2 == 0 && n >= 8 && n < 248) begin
        void'(bench.push_check(1 - ((n - 8) / 2) % 2, 3000 + (n - 8) / 2, second_sequence[((n - 8) / 2) % 8], 0));
      end
      tick();
    end
    drain_scoreboard();
    bench.auto_release = 1'b0;
    bench.exempt_sender_rules = 1'b0;

    // Dependency decided at each bit, in every entry and lane. Every round sends one younger check to each of the
    // SB_DEPTH / 2 held positions, so the checks wait in the free half of the scoreboard, and they become the held
    // checks of the next round once the older ones are released. The younger check keeps the bits above the deciding
    // bit and either keeps bit 15 and sets the deciding bit, or flips bit 15 and clears it.
    bench.exempt_sender_rules = 1'b1;
    for (int k = 0; k < SB_DEPTH / 2; k++) begin
      sweep_value[k] = 16'(bench.random32()) & 16'hBFFF;
      held[k] = bench.push_check(k % 2, 3700 + k, sweep_value[k], 0);
    end
    wait_cycles(SB_DEPTH / 4 + 8);
    for (int round = 0; round <= 120; round++) begin
      sweep_plan(round, sweep_bit, sweep_wrap, sweep_flip);
      sweep_plan(round + 1, next_bit, next_wrap, next_flip);
      above = 16'h7FFF & ~16'((2 << sweep_bit) - 1);
      for (int k = 0; k < SB_DEPTH / 2; k++) begin
        entry = bench.grant_id_of_tag[held[k]];
        next_value = (16'(bench.random32()) & ~above) | (sweep_value[k] & above);
        next_value[sweep_bit] = ~sweep_wrap;
        next_value[15] = sweep_value[k][15] ^ sweep_wrap;
        if (next_bit >= 0 && next_bit < sweep_bit) next_value[next_bit] = next_wrap;
        bench.expect_true(sweep_value[k][sweep_bit] == sweep_wrap && sequence_older(sweep_value[k], next_value),
                          "check decided at the swept bit");
        sweep_tags[k] = bench.push_check(entry % 2 ^ int'(sweep_flip), 3700 + k, next_value, 0);
        sweep_value[k] = next_value;
      end
      while (bench.check_queue[0].size() != 0 || bench.check_queue[1].size() != 0) tick();
      wait_cycles(3);
      for (int k = 0; k < SB_DEPTH / 2; k++) begin
        bench.expect_true(!bench.grant_seen[sweep_tags[k]], "swept checks wait");
        bench.release_tag(k % 2, held[k]);
      end
      for (int k = 0; k < SB_DEPTH / 2; k++) begin
        wait_grant(sweep_tags[k]);
        held[k] = sweep_tags[k];
      end
    end
    drain_scoreboard();
    bench.exempt_sender_rules = 1'b0;

    test_store_acknowledgement();

    // Random checks on few positions with delayed releases
    bench.auto_release = 1'b1;
    bench.release_delay_min = 0;
    bench.release_delay_max = 6;
    bench.release_hold_percent = 5;
    for (int n = 0; n < 500; n++) begin
      for (int i = 0; i < ORDER_LANES; i++) begin
        if (bench.check_queue[i].size() == 0 && bench.random_below(100) < 70) begin
          // An equal sequence now and then, which never waits
          if (bench.random_below(8) == 0) void'(bench.push_check(i, bench.random_below(6), int'(bench.next_sequence) - 1, bench.random_below(2)));
          else void'(bench.push_next_check(i, bench.random_below(6), bench.random_below(2)));
        end
      end
      tick();
    end
    for (int i = 0; i < ORDER_LANES; i++) bench.check_queue[i].delete();
    drain_scoreboard();
  endtask

  // RELEASE AND CHECK IN ONE CYCLE
  task automatic release_race_case(int release_lane, int check_lane, bit both_releases, bit both_checks, bit waiter_present);
    int held [5];
    int tag_r;
    int tag_w;
    int tag_c;
    int tag_c2;
    int tag_d;
    int position;
    position = 500 + bench.random_below(100);
    for (int k = 0; k < 5; k++) held[k] = bench.push_next_check(k % 2, 100 + k, 3);
    wait_cycles(3);
    tag_r = bench.push_next_check(1, position, 0);
    wait_grant(tag_r);
    bench.expect_true(bench.grant_id_of_tag[tag_r] == 5, "released entry is entry 5");
    tag_w = -1;
    if (waiter_present) begin
      tag_w = bench.push_next_check(0, position, 0);
      wait_cycles(4);
    end

    // Release of entry 5 and overlapping checks in one cycle
    bench.push_release(release_lane, 5);
    if (both_releases) bench.push_release(1 - release_lane, 5);
    tag_c = bench.push_next_check(check_lane, position, 0);
    tag_c2 = -1;
    if (both_checks) tag_c2 = bench.push_next_check(1 - check_lane, position, 0);
    tick();

    // A younger check at the same position gets the freed entry
    tag_d = bench.push_next_check(0, position, 0);
    tick();
    if (waiter_present) begin
      wait_grant(tag_w);
      bench.release_tag(0, tag_w);
    end
    // Without the masking, check C waits on entry 5 and D in entry 5 waits on C
    wait_grant(tag_c, 30);
    bench.expect_true(!bench.grant_seen[tag_d], "younger check waits");
    bench.release_tag(0, tag_c);
    if (both_checks) begin
      wait_grant(tag_c2, 30);
      bench.expect_true(!bench.grant_seen[tag_d], "younger check waits for both");
      bench.release_tag(1, tag_c2);
    end
    wait_grant(tag_d, 30);
    bench.expect_true(bench.grant_id_of_tag[tag_d] == 5, "younger check reuses entry 5");
    drain_scoreboard();
  endtask

  task automatic test_release_race();
    release_race_case(0, 0, 1'b0, 1'b0, 1'b0);
    release_race_case(1, 1, 1'b0, 1'b0, 1'b0);
    release_race_case(0, 1, 1'b1, 1'b0, 1'b0);
    release_race_case(1, 0, 1'b0, 1'b1, 1'b0);
    release_race_case(0, 0, 1'b1, 1'b1, 1'b0);
    release_race_case(1, 0, 1'b0, 1'b0, 1'b1);
    release_race_case(0, 1, 1'b0, 1'b1, 1'b1);
  endtask

  // RESET
  task automatic fill_scoreboard();
    int tag;
    for (int k = 0; k < SB_DEPTH; k++) tag = bench.push_next_check(k % 2, 1200 + k, 0);
    wait_cycles(SB_DEPTH / 2 + 8);
    bench.expect_true(bench.model.held_entries() == SB_DEPTH && bench.model.unreserved == 0, "scoreboard full");
    for (int j = 0; j < SB_DEPTH; j++) bench.expect_true(bench.model.entry[j].granted, "every entry granted and held");
  endtask

  // Four ports on bank 2 with more queued than the skid buffers take
  task automatic fill_buffers();
    int full;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 8; k++) begin
        case (k % 3)
          0: bench.store(p, (20 * p + k) * 8 + 2, bench.random128());
          1: bench.atomic(p, OP_ADD, (20 * p + k - 1) * 8 + 2, bench.random128());
          default: bench.load(p, (20 * p + k - 2) * 8 + 2, 1, 1);
        endcase
      end
    end
    wait_cycles(5);
    full = 0;
    for (int p = 0; p < PORTS; p++) if (bench.model.fifo_count[p] == 2) full++;
    bench.expect_true(full >= PORTS - 1 && bench.model.exp_req_ready != 4'hF, "skid buffers full");
  endtask

  task automatic keep_traffic();
    for (int p = 0; p < PORTS; p++) if (bench.req_queue[p].size() < 2) bench.random_request(p);
    for (int i = 0; i < ORDER_LANES; i++) begin
      if (bench.check_queue[i].size() == 0) void'(bench.push_next_check(i, bench.random_below(8), bench.random_below(2)));
    end
  endtask

  // Reset of the given length in mid-traffic, with requests and checks offered in every cycle. What is taken in the
  // first cycle with rst_n low gives no response or grant, every ready is low from the next cycle, and the offers
  // still waiting when the readies return are taken and served.
  task automatic reset_in_traffic(int cycles);
    int voided_check [ORDER_LANES];
    int voided_request [PORTS];
    int waiting_check [ORDER_LANES];
    bit [3:0] request_taken;
    bench.auto_release = 1'b1;
    bench.release_delay_min = 0;
    bench.release_delay_max = 3;
    bench.release_hold_percent = 0;
    for (int n = 0; n < 40 || !bench.model.exp_ord_ready || bench.release_queue[0].size() == 0; n++) begin
      keep_traffic();
      tick();
    end

    // Cycle t, the first with rst_n low
    keep_traffic();
    for (int i = 0; i < ORDER_LANES; i++) voided_check[i] = int'(bench.check_queue[i][0].tag);
    for (int p = 0; p < PORTS; p++) voided_request[p] = int'(bench.req_queue[p][0].tag);
    request_taken = bench.model.exp_req_ready;
    bench.delayed_releases.delete();
    bench.rst_drive = 1'b0;
    tick();

    // Cycle t+1: the offers of cycle t were taken, every ready is low, and the sender drops its releases
    bench.expect_true(bench.model.last_check_accept == 2'b11 && bench.model.last_req_accept == request_taken
                      && bench.model.last_release_accept[0], "transfers taken in the first cycle of reset");
    bench.expect_true(bench.model.exp_req_ready == 4'h0 && !bench.model.exp_ord_ready && !bench.model.exp_release_ready,
                      "readies low in the cycle after rst_n falls");
    for (int i = 0; i < ORDER_LANES; i++) bench.release_queue[i].delete();
    for (int id = 0; id < 64; id++) bench.grant_visible[id] = 1'b0;
    keep_traffic();
    repeat (cycles - 1) tick();
    bench.rst_drive = 1'b1;
    finish_reset_and_check_readies();

    // First cycle with the readies high: the waiting offers are taken
    for (int i = 0; i < ORDER_LANES; i++) waiting_check[i] = int'(bench.check_queue[i][0].tag);
    tick();
    bench.expect_true(bench.model.last_check_accept == 2'b11 && bench.model.last_req_accept == 4'hF, "waiting offers taken");
    for (int n = 0; n < 30; n++) begin
      keep_traffic();
      tick();
    end
    for (int i = 0; i < ORDER_LANES; i++) begin
      wait_grant(waiting_check[i]);
      if (bench.grant_seen[voided_check[i]]) bench.fail($sformatf("check with tag %0d, taken as reset started, was granted", voided_check[i]));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (request_taken[p] && bench.response_seen[p][voided_request[p]])
        bench.fail($sformatf("request with tag %0d on port %0d, taken as reset started, got a response", voided_request[p], p));
    end
    for (int i = 0; i < ORDER_LANES; i++) bench.check_queue[i].delete();
    wait_idle();
    drain_scoreboard();
    bench.auto_release = 1'b0;
  endtask

  task automatic test_reset();
    int tag;
    int tag_after;

    // Reset alone
    bench.store(0, 8, bench.random128());
    wait_idle();
    assert_reset(1);
    finish_reset_and_check_readies();
    bench.load(0, 8);
    wait_idle();

    // Reset in mid-traffic: full skid buffers, full scoreboard with grants held, grants and responses in flight
    bench.configure(2, 2048, bench.format_table(0, 1, 2, 1, 1, 1, 1, 1));
    wait_idle();
    fill_scoreboard();
    fill_buffers();
    bench.push_release(0, 0);
    bench.push_release(1, 1);
    tag = bench.push_next_check(0, 1300, 0);
    tag = bench.push_next_check(1, 1301, 0);
    wait_cycles(5);
    bench.expect_true(bench.model.input_valid != 2'b00 || bench.model.pick_valid != 2'b00, "grants in flight at reset");
    bench.expect_true(bench.model.response_queue[0].size() + bench.model.response_queue[1].size() + bench.model.response_queue[2].size()
                + bench.model.response_queue[3].size() > 0, "responses in flight at reset");

    // A release offered as reset starts is taken and voided, one offered during reset is not taken
    bench.push_release(0, 2);
    assert_reset(1, 1'b1);
    bench.push_release(1, 3, 1'b1);
    bench.rst_drive = 1'b0;
    wait_cycles(2);
    bench.expect_true(bench.release_queue[1].size() == 1 && bench.req_queue[0].size() > 0, "offers held during reset");
    bench.rst_drive = 1'b1;
    bench.drop_queues();
    finish_reset_and_check_readies();

    // Cycle 2 after reset: a request on every port, a check, and a release of a voided grant
    bench.store(0, 33 * 8 + 4, bench.random128());
    bench.load(1, 33 * 8 + 4, 1, 1);
    bench.store(2, 34 * 8 + 5, bench.random_float_lanes(), 16'hFFFF, 1, 0);
    bench.atomic(3, OP_ADD, 34 * 8 + 5, bench.random128());
    tag = bench.push_next_check(0, 1200, 0);
    bench.push_release(1, 0, 1'b1);
    tick();
    bench.expect_true(bench.model.last_req_accept == 4'hF && bench.model.last_check_accept == 2'b01 && bench.model.last_release_accept == 2'b10,
                "cycle 2 after reset accepts");
    // Voided grant released again while the new check sits in entry 0 ungranted
    bench.push_release(0, 0, 1'b1);
    tick();
    tag_after = bench.push_next_check(1, 1200, 0);
    wait_grant(tag);
    bench.expect_true(bench.grant_id_of_tag[tag] == 0, "scoreboard empty after reset");
    wait_cycles(6);
    bench.expect_true(!bench.grant_seen[tag_after] && bench.model.entry[0].valid, "stale releases ignored");
    bench.release_tag(0, tag);
    wait_grant(tag_after);
    bench.load(0, 34 * 8 + 5);
    bench.load(1, 34 * 8 + 5, 1, 0);
    wait_idle();
    drain_scoreboard();

    // Configuration, pointers and count are back at their reset values
    for (int p = 0; p < PORTS; p++) bench.load(p, 33 * 8 + 4);
    for (int p = 0; p < PORTS; p++) bench.load(p, 33 * 8 + 4, 1, 1);
    for (int n = 0; n < SB_DEPTH / 2 + 4; n++) begin
      for (int i = 0; i < ORDER_LANES; i++) if (bench.check_queue[i].size() == 0) tag = bench.push_next_check(i, 1400 + 2 * n + i, 0);
      tick();
    end
    bench.expect_true(bench.model.held_entries() == SB_DEPTH && bench.model.unreserved == 0, "full count after reset");
    for (int i = 0; i < ORDER_LANES; i++) bench.check_queue[i].delete();
    drain_scoreboard();
    wait_idle();

    // Long reset with requests and a check offered throughout
    fill_scoreboard();
    fill_buffers();
    assert_reset(6, 1'b1);
    bench.drop_queues();
    for (int p = 0; p < PORTS; p++) bench.store(p, (40 + p) * 8 + 7, bench.random128());
    tag = bench.push_next_check(1, 1500, 0);
    tick();
    bench.expect_true(bench.model.exp_req_ready == 4'h0 && bench.model.last_req_accept == 4'h0, "nothing taken in cycle 0");
    tick();
    bench.expect_true(bench.model.exp_req_ready == 4'hF && bench.model.last_req_accept == 4'h0, "nothing taken before cycle 2");
    tick();
    bench.expect_true(bench.model.last_req_accept == 4'hF && bench.model.last_check_accept == 2'b10, "offers taken in cycle 2");
    wait_grant(tag);
    bench.expect_true(bench.grant_id_of_tag[tag] == 0, "lane 1 alone takes entry 0");
    for (int p = 0; p < PORTS; p++) bench.load((p + 1) % PORTS, (40 + p) * 8 + 7);
    wait_idle();
    drain_scoreboard();

    // Back-to-back pulses, the second while the readies are still low
    fill_scoreboard();
    fill_buffers();
    assert_reset(1);
    tick();
    assert_reset(1);
    finish_reset_and_check_readies();

    // Reset in cycle 2 after reset: what is taken in that cycle is discarded
    for (int p = 0; p < PORTS; p++) bench.store(p, (50 + p) * 8 + p, bench.random128());
    tag = bench.push_next_check(0, 1600, 0);
    assert_reset(2, 1'b1);
    bench.expect_true(bench.model.exp_req_ready == 4'h0 && bench.req_queue[0].size() == 0, "request taken as reset started");
    finish_reset_and_check_readies();
    for (int p = 0; p < PORTS; p++) bench.load(p, (50 + p) * 8 + p);
    wait_idle();
    for (int p = 0; p < PORTS; p++) bench.store(p, (50 + p) * 8 + p, bench.random128());
    for (int p = 0; p < PORTS; p++) bench.load((p + 2) % PORTS, (50 + p) * 8 + p);
    wait_idle();
    tag = bench.push_next_check(1, 1600, 0);
    wait_grant(tag);
    bench.expect_true(bench.grant_id_of_tag[tag] == 0, "discarded check left no entry");
    drain_scoreboard();

    // One-cycle and longer reset in mid-traffic
    reset_in_traffic(1);
    reset_in_traffic(4);
  endtask

  // SENDER RULES
  // Each sender rule check of the testbench must catch one breach made on purpose, and the block must give the
  // outcome that the interface specification states for it.
  task automatic test_sender_rules();
    int tag_a;
    int tag_b;
    int tag_c;

    // Kept: the two checks of one cycle in either order
    tag_a = bench.push_check(0, 30, 10, 1);
    wait_grant(tag_a);
    tag_c = bench.push_check(0, 30, 12, 1);
    tag_b = bench.push_check(1, 30, 11, 1);
    wait_cycles(6);
    bench.expect_true(!bench.grant_seen[tag_b] && !bench.grant_seen[tag_c] && bench.breaches_caught == 0, "checks wait in sequence order");
    bench.release_tag(0, tag_a);
    wait_grant(tag_b);
    wait_cycles(4);
    bench.expect_true(!bench.grant_seen[tag_c], "C waits for B");
    bench.release_tag(1, tag_b);
    wait_grant(tag_c);
    drain_scoreboard();

    // Order: A (10) held, C (12) sent a cycle before B (11). C does not wait for B, so both go when A is released.
    bench.intended_breach = "order";
    tag_a = bench.push_check(0, 31, 10, 1);
    wait_grant(tag_a);
    tag_c = bench.push_check(0, 31, 12, 1);
    tick();
    tag_b = bench.push_check(1, 31, 11, 1);
    wait_cycles(6);
    bench.expect_true(bench.breaches_caught == 1, "order check fires once");
    bench.expect_true(!bench.grant_seen[tag_b] && !bench.grant_seen[tag_c], "B and C wait for A");
    bench.release_tag(0, tag_a);
    wait_grant(tag_b);
    wait_grant(tag_c);
    bench.expect_true(bench.grant_cycle_of_tag[tag_b] == bench.grant_cycle_of_tag[tag_c], "B and C granted together");
    drain_scoreboard();
    bench.intended_breach = "";
    bench.breaches_caught = 0;

    // Span: a check 2^15 after a held one, at another position
    bench.intended_breach = "span";
    tag_a = bench.push_check(0, 32, 16'h1000, 0);
    wait_grant(tag_a);
    tag_b = bench.push_check(1, 33, 16'h9000, 0);
    wait_grant(tag_b);
    bench.expect_true(bench.breaches_caught == 1, "span check fires once");
    drain_scoreboard();
    bench.intended_breach = "";
    bench.breaches_caught = 0;

    // Release: an entry that holds no grant is named, and the block ignores it
    bench.intended_breach = "release";
    tag_a = bench.push_check(0, 34, 5, 0);
    wait_grant(tag_a);
    bench.push_release(1, 7);
    wait_cycles(6);
    bench.expect_true(bench.breaches_caught == 1, "release check fires once");
    bench.expect_true(bench.model.held_entries() == 1 && bench.model.unreserved == SB_DEPTH - 1, "stray release ignored");
    drain_scoreboard();
    bench.intended_breach = "";
    bench.breaches_caught = 0;
  endtask

  // SCOREBOARD FULL
  // The full test follows the unreserved count, the entries held and the grant order from the port handshakes,
  // by check tag, beside the reference model.
  typedef enum int {QUAD_NONE, QUAD_WAITING, QUAD_GRANTED, QUAD_RELEASED} quad_state_t;

  quad_state_t quad_state [256];
  logic [11:0] quad_position [256];
  logic [1:0] quad_group [256];
  logic [15:0] quad_sequence [256];
  longint quad_accept_cycle [256];
  longint quad_grant_cycle [256];
  longint quad_release_due [256];
  longint quad_release_cycle [256];
  bit quad_waited [256];          // an older check at its position and group was unreleased when it was taken
  int tag_in_entry [64];          // granted quad in each entry, or -1

  int unreserved_count;           // after the last edge
  int entries_held;               // valid at the start of the cycle
  int written_at_edge;            // checks taken last cycle
  int freed_at_edge;              // entries released last cycle
  int checks_taken;
  int grants_shown;
  int releases_taken;
  int waiting_grants;             // grants of checks that waited for an older one

  bit full_measuring;
  longint full_cycles;
  longint full_checks;
  longint full_entry_sum;
  int full_entry_max;
  int full_entry_min;
  int full_refusals_one;          // check offered with one unreserved entry
  int full_refusals_none;         // check offered with no unreserved entry

  task automatic full_start();
    for (int tag = 0; tag < 256; tag++) quad_state[tag] = QUAD_NONE;
    for (int id = 0; id < 64; id++) tag_in_entry[id] = -1;
    unreserved_count = SB_DEPTH;
    entries_held = 0;
    written_at_edge = 0;
    freed_at_edge = 0;
    checks_taken = 0;
    grants_shown = 0;
    releases_taken = 0;
    waiting_grants = 0;
    full_measuring = 1'b0;
    full_cycles = 0;
    full_checks = 0;
    full_entry_sum = 0;
    full_entry_max = 0;
    full_entry_min = SB_DEPTH;
    full_refusals_one = 0;
    full_refusals_none = 0;
  endtask

  // About a third of the checks go to twelve shared positions and groups, so that some wait
  task automatic full_place(output int position, output int group);
    if (bench.random_below(100) < 35) begin
      position = 3000 + bench.random_below(6);
      group = bench.random_below(2);
    end else begin
      position = bench.random_below(4096);
      group = bench.random_below(4);
    end
  endtask

  task automatic full_offer(int lone_percent);
    int position;
    int group;
    int first;
    int tag;
    first = bench.random_below(2);
    full_place(position, group);
    tag = bench.push_next_check(first, position, group);
    if (bench.random_below(100) >= lone_percent) begin
      // One pair in six shares its position and group
      if (bench.random_below(6) != 0) full_place(position, group);
      tag = bench.push_next_check(1 - first, position, group);
    end
  endtask

  // Grants shown in this cycle, against the order rule, the latency from the handshake and the entries in use.
  // An older check at the position and group, released in cycle t, allows the grant from t+4.
  task automatic full_grants();
    int tag;
    int id;
    for (int i = 0; i < ORDER_LANES; i++) begin
      if (grant_valid[i] === 1'b1) begin
        tag = int'(grant_tag[8 * i +: 8]);
        id = int'(grant_id[6 * i +: 6]);
        grants_shown++;
        if (quad_state[tag] != QUAD_WAITING) begin
          bench.fail($sformatf("grant lane %0d tag %0d entry %0d, which has no check waiting", i, tag, id));
        end else begin
          if (id >= SB_DEPTH || tag_in_entry[id] >= 0)
            bench.fail($sformatf("grant of tag %0d names entry %0d, which is beyond the depth or held by a granted quad", tag, id));
          if (bench.cycle < quad_accept_cycle[tag] + 4)
            bench.fail($sformatf("tag %0d granted %0d cycles after its handshake", tag, bench.cycle - quad_accept_cycle[tag]));
          for (int other = 0; other < 256; other++) begin
            if (other != tag && quad_state[other] != QUAD_NONE && quad_position[other] == quad_position[tag]
                && quad_group[other] == quad_group[tag] && sequence_older(quad_sequence[other], quad_sequence[tag])
                && (quad_state[other] != QUAD_RELEASED || quad_release_cycle[other] + 4 > bench.cycle))
              bench.fail($sformatf("tag %0d (sequence %h) granted before older tag %0d (sequence %h) at position %0d group %0d was released in time",
                                   tag, quad_sequence[tag], other, quad_sequence[other], quad_position[tag], quad_group[tag]));
          end
          if (quad_waited[tag]) waiting_grants++;
          quad_state[tag] = QUAD_GRANTED;
          quad_grant_cycle[tag] = bench.cycle;
          quad_release_due[tag] = bench.cycle + bench.random_below(4);
          tag_in_entry[id] = tag;
        end
      end
    end
  endtask

  // One cycle: ports against the count, grants, a new offer once both lanes are taken, up to release_limit releases
  // of granted quads that are due, then the edge
  task automatic full_cycle(bit send, int lone_percent, int release_limit, bit keep_full = 1'b0);
    longint now;
    logic ready;
    logic release_ready;
    bit [1:0] check_offered;
    bit [1:0] release_offered;
    check_t offered_check [ORDER_LANES];
    int offered_release [ORDER_LANES];
    int picked [ORDER_LANES];
    int offered;
    int following;
    int wanted;
    int accepted;
    int freed;
    int tag;
    int id;

    // Ports against the count
    now = bench.cycle;
    ready = ord_ready;
    release_ready = ord_release_ready;
    if (ready !== (unreserved_count >= 2))
      bench.fail($sformatf("ord_ready %b, expected %b from an unreserved count of %0d after the last edge", ready,
                           unreserved_count >= 2, unreserved_count));
    if (release_ready !== 1'b1) bench.fail("ord_release_ready low out of reset");
    if (entries_held != bench.model.held_entries() || unreserved_count != bench.model.unreserved)
      bench.fail($sformatf("%0d entries held and %0d unreserved by the handshakes, %0d and %0d in the reference model",
                           entries_held, unreserved_count, bench.model.held_entries(), bench.model.unreserved));

    full_grants();

    if (send && bench.check_queue[0].size() == 0 && bench.check_queue[1].size() == 0) full_offer(lone_percent);
    offered = 0;
    for (int i = 0; i < ORDER_LANES; i++) if (bench.check_queue[i].size() > 0) offered++;

    // Releases, oldest grant first. Kept full, the sender releases only enough to leave one to three unreserved
    // entries once this cycle's releases are applied and the next pair is taken. The count after this cycle's
    // edge is already known, and ord_ready in the next cycle follows from it.
    wanted = release_limit;
    if (keep_full) begin
      following = unreserved_count - (ready === 1'b1 ? offered : 0) + freed_at_edge;
      wanted = 1 + bench.random_below(3) - (following >= 2 ? following - 2 : following);
      if (wanted > release_limit) wanted = release_limit;
    end
    for (int n = 0; n < wanted; n++) begin
      picked[n] = -1;
      for (int j = 0; j < SB_DEPTH; j++) begin
        tag = tag_in_entry[j];
        if (tag >= 0 && quad_release_due[tag] <= now && !(n == 1 && picked[0] == j)
            && (picked[n] < 0 || quad_grant_cycle[tag] < quad_grant_cycle[tag_in_entry[picked[n]]])) picked[n] = j;
      end
      if (picked[n] >= 0 && bench.release_queue[n].size() == 0) bench.push_release(n, picked[n]);
    end

    // Offers of this cycle
    for (int i = 0; i < ORDER_LANES; i++) begin
      check_offered[i] = bench.check_queue[i].size() > 0;
      offered_check[i] = check_offered[i] ? bench.check_queue[i][0] : '0;
      release_offered[i] = bench.release_queue[i].size() > 0;
      offered_release[i] = release_offered[i] ? int'(bench.release_queue[i][0].id) : -1;
    end
    if (full_measuring) begin
      full_cycles++;
      full_entry_sum += entries_held;
      if (entries_held > full_entry_max) full_entry_max = entries_held;
      if (entries_held < full_entry_min) full_entry_min = entries_held;
      if (check_offered != 2'b00 && unreserved_count == 1) full_refusals_one++;
      if (check_offered != 2'b00 && unreserved_count == 0) full_refusals_none++;
    end

    tick();

    // Checks taken, each compared with the unreleased checks and with the other lane
    accepted = 0;
    for (int i = 0; i < ORDER_LANES; i++) begin
      if (check_offered[i] && ready) begin
        tag = int'(offered_check[i].tag);
        quad_waited[tag] = check_offered[1 - i] && offered_check[1 - i].position == offered_check[i].position
                           && offered_check[1 - i].group == offered_check[i].group
                           && sequence_older(offered_check[1 - i].sequence_number, offered_check[i].sequence_number);
        for (int other = 0; other < 256; other++) begin
          if ((quad_state[other] == QUAD_WAITING || quad_state[other] == QUAD_GRANTED)
              && quad_position[other] == offered_check[i].position && quad_group[other] == offered_check[i].group
              && sequence_older(quad_sequence[other], offered_check[i].sequence_number)) quad_waited[tag] = 1'b1;
        end
      end
    end
    for (int i = 0; i < ORDER_LANES; i++) begin
      if (check_offered[i] && ready) begin
        tag = int'(offered_check[i].tag);
        if (quad_state[tag] == QUAD_WAITING || quad_state[tag] == QUAD_GRANTED)
          bench.fail($sformatf("tag %0d reused while its quad is in flight", tag));
        quad_state[tag] = QUAD_WAITING;
        quad_position[tag] = offered_check[i].position;
        quad_group[tag] = offered_check[i].group;
        quad_sequence[tag] = offered_check[i].sequence_number;
        quad_accept_cycle[tag] = now;
        accepted++;
      end
    end

    // Releases taken, a duplicate counted once
    freed = 0;
    for (int i = 0; i < ORDER_LANES; i++) begin
      if (release_offered[i] && !release_ready) bench.fail($sformatf("release of entry %0d not taken", offered_release[i]));
      if (release_offered[i] && release_ready) begin
        releases_taken++;
        id = offered_release[i];
        tag = tag_in_entry[id];
        if (tag >= 0) begin
          quad_state[tag] = QUAD_RELEASED;
          quad_release_cycle[tag] = now;
          tag_in_entry[id] = -1;
          freed++;
        end
      end
    end

    // Count and entries over the edge that ended the cycle
    checks_taken += accepted;
    if (full_measuring) full_checks += accepted;
    unreserved_count = unreserved_count - accepted + freed_at_edge;
    entries_held = entries_held + written_at_edge - freed_at_edge;
    written_at_edge = accepted;
    freed_at_edge = freed;
  endtask

  task automatic test_full();
    longint fill_start;
    longint first_low;
    longint release_cycle;
    longint take_cycle;
    int expected_checks;
    int granted;
    int waiting;
    int release_first;
    int release_second;
    int taken_before;
    int waited;
    real check_rate;
    real entry_mean;

    bench.expect_true(bench.model.held_entries() == 0 && bench.model.unreserved == SB_DEPTH && bench.model.idle(),
                      "scoreboard empty at the start");
    full_start();

    // FILL
    // Pairs in every cycle and no release. From SB_DEPTH unreserved entries SB_DEPTH / 2 pairs are taken, and
    // ord_ready is low from the cycle after the last one.
    fill_start = bench.cycle;
    first_low = -1;
    for (int n = 0; n < SB_DEPTH / 2 + 12; n++) begin
      if (first_low < 0 && ord_ready !== 1'b1) first_low = bench.cycle;
      full_cycle(1'b1, 0, 0);
    end
    expected_checks = 2 * (SB_DEPTH / 2);
    if (first_low != fill_start + SB_DEPTH / 2)
      bench.fail($sformatf("ord_ready fell %0d cycles after the first pair, expected %0d", first_low - fill_start, SB_DEPTH / 2));
    if (checks_taken != expected_checks)
      bench.fail($sformatf("%0d checks taken by the fill, expected %0d", checks_taken, expected_checks));
    bench.expect_true(entries_held == SB_DEPTH && bench.model.held_entries() == SB_DEPTH && unreserved_count == 0,
                      "every entry held after the fill");

    // Without releases exactly the checks with no older one at their position and group are granted
    granted = 0;
    waiting = 0;
    for (int tag = 0; tag < 256; tag++) begin
      if (quad_state[tag] == QUAD_GRANTED) granted++;
      if (quad_state[tag] == QUAD_WAITING) waiting++;
      if (quad_state[tag] != QUAD_NONE && (quad_state[tag] == QUAD_GRANTED) == quad_waited[tag])
        bench.fail($sformatf("tag %0d %s after the fill", tag, quad_waited[tag] ? "granted before an older check" : "not granted"));
    end
    bench.expect_true(granted >= 2 && waiting > 0 && granted + waiting == SB_DEPTH, "granted and waiting entries fill the scoreboard");
    $display("full: %0d checks taken by the fill, ord_ready low %0d cycles after the first pair, %0d entries granted and %0d waiting", checks_taken,
             first_low - fill_start, granted, waiting);

    // A DUPLICATE RELEASE AT FULL
    // One entry named on both lanes frees one entry, so the waiting pair stays out
    release_first = -1;
    release_second = -1;
    for (int id = 0; id < SB_DEPTH; id++) begin
      if (tag_in_entry[id] >= 0 && release_first < 0) release_first = id;
      else if (tag_in_entry[id] >= 0 && release_second < 0) release_second = id;
    end
    bench.push_release(0, release_first);
    bench.push_release(1, release_first);
    taken_before = checks_taken;
    for (int n = 0; n < 6; n++) full_cycle(1'b1, 0, 0);
    bench.expect_true(checks_taken == taken_before && unreserved_count == 1 && ord_ready === 1'b0 && bench.check_queue[0].size() > 0,
                      "pair waits with one unreserved entry");

    // A second entry lets the pair in, in the second cycle after its release
    bench.push_release(1, release_second);
    release_cycle = bench.cycle;
    take_cycle = -1;
    for (int n = 0; n < 6; n++) begin
      taken_before = checks_taken;
      full_cycle(1'b1, 0, 0);
      if (checks_taken != taken_before && take_cycle < 0) take_cycle = bench.cycle - 1;
    end
    if (take_cycle != release_cycle + 2)
      bench.fail($sformatf("pair taken %0d cycles after the second release, expected 2", take_cycle - release_cycle));

    // NEAR FULL
    // Checks whenever ord_ready allows, one in eight alone, and up to two releases a cycle of quads granted zero to
    // three cycles before or earlier
    bench.grant_latency_min = 1000;
    bench.grant_latency_max = 0;
    bench.grant_latency_count = 0;
    waiting_grants = 0;
    full_measuring = 1'b1;
    for (int n = 0; n < 400; n++) full_cycle(1'b1, 12, 2, 1'b1);
    full_measuring = 1'b0;

    check_rate = real'(full_checks) / real'(full_cycles);
    entry_mean = real'(full_entry_sum) / real'(full_cycles);
    $display("FIGURE full_check_rate %0.3f", check_rate);
    $display("FIGURE full_max_entries %0d", full_entry_max);
    $display("FIGURE full_mean_entries %0.3f", entry_mean);
    $display("FIGURE full_min_entries %0d", full_entry_min);
    $display("full: %0d cycles near full, %0d checks, %0d waiting checks granted after a release, %0d grants timed at %0d to %0d cycles, checks refused with one and with no unreserved entry in %0d and %0d cycles",
             full_cycles, full_checks, waiting_grants, bench.grant_latency_count, bench.grant_latency_min, bench.grant_latency_max,
             full_refusals_one, full_refusals_none);
    bench.expect_true(full_entry_max == SB_DEPTH && full_entry_min >= SB_DEPTH - 6, "occupancy kept within a few entries of full");
    bench.expect_true(waiting_grants > 0, "waiting checks freed by releases near full");
    bench.expect_true(bench.grant_latency_count > 0, "grants timed near full");
    bench.expect_true(full_refusals_one > 0, "checks refused with one unreserved entry near full");

    // DRAIN
    // No new checks, and every grant released once due
    waited = 0;
    while (!(entries_held == 0 && unreserved_count == SB_DEPTH && bench.queues_empty() && bench.model.idle())) begin
      full_cycle(1'b0, 0, 2);
      waited++;
      if (waited > 400) begin
        bench.fail($sformatf("scoreboard did not drain, %0d entries held and %0d unreserved", entries_held, unreserved_count));
        bench.finish_run();
      end
    end
    for (int n = 0; n < 4; n++) full_cycle(1'b0, 0, 0);
    for (int tag = 0; tag < 256; tag++) begin
      if (quad_state[tag] == QUAD_WAITING || quad_state[tag] == QUAD_GRANTED)
        bench.fail($sformatf("tag %0d still %s after the drain", tag, quad_state[tag] == QUAD_WAITING ? "waiting" : "granted"));
    end
    bench.expect_true(ord_ready === 1'b1 && bench.model.held_entries() == 0, "scoreboard empty and ord_ready high after the drain");
    if (grants_shown != checks_taken || releases_taken != checks_taken + 1)
      bench.fail($sformatf("%0d checks taken, %0d grants shown and %0d releases taken", checks_taken, grants_shown, releases_taken));
  endtask

  task automatic test_random();
    int reset_at;
    int stale;
    int lane;
    for (int k = 0; k < 96; k++) bench.store(k % 4, bench.random_words[k / 8] * 8 + k % 8, bench.random128());
    wait_idle();
    bench.auto_release = 1'b1;
    bench.release_delay_min = 0;
    bench.release_delay_max = 8;
    bench.release_hold_percent = 8;
    reset_at = 1200 + bench.random_below(600);
    for (int n = 0; n < 2800; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (bench.req_queue[p].size() < 2 && bench.random_below(100) < 55) bench.random_request(p);
      end
      for (int i = 0; i < ORDER_LANES; i++) begin
        if (bench.check_queue[i].size() == 0 && bench.random_below(100) < 65) begin
          if (bench.random_below(10) == 0) void'(bench.push_check(i, bench.random_below(12), int'(bench.next_sequence) - 1, bench.random_below(4)));
          else void'(bench.push_next_check(i, bench.random_below(12), bench.random_below(4)));
        end
      end
      // A release of a free entry is offered at once. Queued behind others it could be taken after the entry was
      // reused and granted, and would then free that quad.
      if (bench.random_below(50) == 0) begin
        stale = bench.random_below(SB_DEPTH);
        lane = bench.random_below(2);
        if (!bench.model.entry[stale].valid && bench.release_queue[lane].size() == 0 && bench.model.exp_release_ready)
          bench.push_release(lane, stale, 1'b1);
      end
      if (n == reset_at) begin
        assert_reset(1 + bench.random_below(3), bench.random_below(2));
        for (int i = 0; i < ORDER_LANES; i++) bench.release_queue[i].delete();
      end
      tick();
    end
    for (int i = 0; i < ORDER_LANES; i++) bench.check_queue[i].delete();
    wait_idle(1000);
    drain_scoreboard();
    $display("random: %0d responses and %0d grants checked, longest head wait %0d", bench.responses_checked, bench.grants_checked,
             bench.model.max_head_wait);
    bench.expect_true(bench.responses_checked > 2000 && bench.grants_checked > 1500, "random traffic checked");
  endtask

  // CYCLE PROCESS
  // Outputs are checked at the falling edge, the test code runs an eighth of a period later and queues its
  // stimulus, and the stimulus is applied and the model advanced a quarter period after the falling edge.
  port_outputs_t outputs;
  stimulus_t stimulus;

  always @(negedge clk) begin
    outputs.rst_n = rst_n;
    outputs.req_ready = req_ready;
    outputs.ord_ready = ord_ready;
    outputs.ord_release_ready = ord_release_ready;
    outputs.rsp_valid = rsp_valid;
    outputs.rsp_data = rsp_data;
    outputs.rsp_tag = rsp_tag;
    outputs.grant_valid = grant_valid;
    outputs.grant_id = grant_id;
    outputs.grant_tag = grant_tag;
    bench.observe(outputs);
    #(period_ns / 4.0);
    bench.step(outputs, stimulus);

    rst_n = stimulus.rst_n;
    req_valid = stimulus.req_valid;
    for (int p = 0; p < PORTS; p++) begin
      req_op[4 * p +: 4] = stimulus.request[p].op;
      req_addr[11 * p +: 11] = stimulus.request[p].addr;
      req_field[3 * p +: 3] = stimulus.request[p].field;
      req_component[2 * p +: 2] = stimulus.request[p].component;
      req_data[128 * p +: 128] = stimulus.request[p].data;
      req_mask[16 * p +: 16] = stimulus.request[p].mask;
      req_tag[8 * p +: 8] = stimulus.request[p].tag;
    end
    ord_valid = stimulus.ord_valid;
    ord_release_valid = stimulus.release_valid;
    for (int i = 0; i < ORDER_LANES; i++) begin
      ord_position[12 * i +: 12] = stimulus.check[i].position;
      ord_sequence[16 * i +: 16] = stimulus.check[i].sequence_number;
      ord_group[2 * i +: 2] = stimulus.check[i].group;
      ord_tag[8 * i +: 8] = stimulus.check[i].tag;
      ord_release_id[6 * i +: 6] = stimulus.release_id[i];
    end
  end

  // WATCHDOG
  // Backs up the cycle limit of the bench in case the clocked process itself stops
  initial begin
    #(1.0e6);
    $display("ERROR watchdog: run exceeded its time limit");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // MAIN
  initial begin
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    bench = new(test_name, seed);
    $display("scoreboard depth %0d", SB_DEPTH);

    // Reset at start, held for cycles 0 to 3
    bench.rst_drive = 1'b0;
    tick();
    wait_cycles(4);
    bench.rst_drive = 1'b1;
    finish_reset_and_check_readies();

    case (bench.test_name)
      "workload": test_workload();
      "conflicts": test_conflicts();
      "hazards": test_hazards();
      "atomics": test_atomics();
      "formats": test_formats();
      "config": test_config();
      "ordering": test_ordering();
      "release_race": test_release_race();
      "reset": test_reset();
      "random": test_random();
      "sender_rules": test_sender_rules();
      "full": test_full();
      default: bench.fail({"unknown test ", bench.test_name});
    endcase
    wait_idle();
    wait_cycles(10);
    $display("%s: %0d cycles, %0d responses and %0d grants checked", bench.test_name, bench.cycle, bench.responses_checked, bench.grants_checked);
    bench.finish_run();
  end

endmodule

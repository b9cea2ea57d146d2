class sdu_tb_l2;
  typedef struct {
    bit [8:0] id;
    bit [39:0] line;
    int lane;
    longint due;
  } request_t;

  typedef struct {
    bit [39:0] line;
    bit for_other;
    longint not_before;
    int lane;
    longint sent;
    bit prompt;
  } probe_t;

  typedef struct {
    int lane;
    bit [8:0] id;
    bit [1:0] way;
    longint cycle;
  } injected_ack_t;

  // the unit's first probe credit, in cycles after l2_agent_ready leaves the model or after the first cycle
  // of rst_n high, whichever is later, and its answer to a probe that nothing holds, after the probe leaves
  localparam int FIRST_PROBE_CREDIT_DELAY = 3;
  localparam int FIRST_PROBE_CREDIT_AWAKE = 7;
  localparam int PROMPT_RESPONSE_DELAY = 3;

  sdu_tb_directory directory;
  sdu_tb_reference reference;
  sdu_tb_random random;

  // settings
  int latency_min;
  int latency_max;
  int credit_delay_min;
  int credit_delay_max;
  bit credit_on_ack;
  int initial_credits [2];
  int agent_ready_delay;
  int first_latency;
  bit hold_all;
  longint hold_until [bit [39:0]];
  int probe_per_mille;
  int other_hold_min;
  int other_hold_max;
  bit [39:0] probe_pool [$];
  bit [1:0] probe_on_credit;
  int port_lanes;
  int port_credits;
  int probe_lanes;
  int probe_credits;
  bit evict_early;
  bit victim_oldest;
  bit trace;
  bit youngest_first;
  bit [39:0] youngest_first_line;
  bit [39:0] probe_on_credit_line [2];

  // request credits still allowed per lane, -1 for no bound
  int credit_gate [2];

  // requests waiting for their ack
  request_t requests [$];
  bit outstanding [bit [8:0]];

  // request credits that the unit holds, as the agent counts them
  int unit_credits [2];
  longint credit_due [2][$];
  int initial_left [2];
  int extra_credit [2];
  bit sdu_ready_seen;
  bit agent_ready;
  longint agent_ready_cycle;
  int awake_cycles;
  longint awake_cycle;
  bit in_reset;

  // probes, per lane: credits held, probes sent and not answered, credits the unit still owes
  int probe_credit [2];
  probe_t probe_sent [2][$];
  int initial_probe_credits [2];
  longint first_probe_credit_cycle [2];
  int credits_owed [2];
  probe_t probe_queue [$];
  longint other_until [bit [39:0]];
  int evictions [bit [7:0]];
  bit way_freed [bit [9:0]];

  // protocol faults on purpose
  injected_ack_t injected_acks [$];
  longint injected_probe_cycle [$];
  bit [39:0] injected_probe_line [$];
  int injected_probe_lane [$];

  // records for the directed cases
  longint requests_total;
  longint acks_total;
  longint probes_total;
  longint responses_total;
  longint prompt_responses;
  longint lane_probes [2];
  longint replacement_probes;
  longint replacement_responses;
  longint new_way_acks;
  longint replaced_way_acks;
  longint credit_overflows;
  int lane_requests [2];
  int epoch_requests [8];
  int slice_requests [4];
  longint line_requests [bit [39:0]];
  longint last_ack_cycle [bit [39:0]];
  longint request_cycle [bit [39:0]];
  int request_entry [bit [39:0]];
  bit [39:0] last_response_line;
  longint last_response_cycle;
  int last_response_pending;
  longint max_response_wait;
  int response_pending [bit [39:0]];
  int line_responses [bit [39:0]];
  longint first_request_cycle;
  bit [39:0] first_request_line;
  longint last_probe_cycle [2][bit [39:0]];
  bit bank_logging;
  int bank_log [4][$];

  bit [1:0] drive_req_credit;
  bit [1:0] drive_ack_valid;
  bit [17:0] drive_ack_id;
  bit [3:0] drive_ack_way;
  bit [1:0] drive_prb_valid;
  bit [79:0] drive_prb_line;
  bit drive_agent_ready;

  function new(sdu_tb_directory directory_handle, sdu_tb_reference reference_handle, sdu_tb_random random_handle);
    directory = directory_handle;
    reference = reference_handle;
    random = random_handle;
    latency_min = 12;
    latency_max = 12;
    credit_delay_min = 1;
    credit_delay_max = 1;
    credit_on_ack = 0;
    initial_credits[0] = 15;
    initial_credits[1] = 15;
    agent_ready_delay = 2;
    first_latency = -1;
    hold_all = 0;
    probe_per_mille = 0;
    other_hold_min = 4;
    other_hold_max = 30;
    probe_on_credit = '0;
    probe_on_credit_line = '{40'h0, 40'h0};
    port_lanes = 2;
    port_credits = 4;
    probe_lanes = 2;
    probe_credits = 4;
    evict_early = 0;
    victim_oldest = 0;
    trace = 0;
    youngest_first = 0;
    youngest_first_line = '0;
    requests_total = 0;
    acks_total = 0;
    probes_total = 0;
    responses_total = 0;
    prompt_responses = 0;
    lane_probes = '{0, 0};
    replacement_probes = 0;
    replacement_responses = 0;
    new_way_acks = 0;
    replaced_way_acks = 0;
    credit_overflows = 0;
    last_response_line = '0;
    last_response_cycle = -1;
    last_response_pending = 0;
    max_response_wait = 0;
    first_request_cycle = -1;
    first_request_line = '0;
    bank_logging = 0;
    clear_counts();
    reset_state();
  endfunction

  function void clear_counts();
    for (int i = 0; i < 2; i++) begin
      lane_requests[i] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      epoch_requests[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      slice_requests[i] = 0;
    end
    line_requests.delete();
  endfunction

  // the agent is reset with the core: nothing from before survives
  function void reset_state();
    requests.delete();
    outstanding.delete();
    for (int lane = 0; lane < 2; lane++) begin
      unit_credits[lane] = 0;
      credit_due[lane].delete();
      initial_left[lane] = 0;
      extra_credit[lane] = 0;
    end
    sdu_ready_seen = 0;
    agent_ready = 0;
    agent_ready_cycle = 0;
    awake_cycles = 0;
    awake_cycle = 0;
    in_reset = 1;
    credit_gate = '{-1, -1};
    for (int lane = 0; lane < 2; lane++) begin
      probe_credit[lane] = 0;
      probe_sent[lane].delete();
      initial_probe_credits[lane] = 0;
      first_probe_credit_cycle[lane] = -1;
      credits_owed[lane] = 0;
    end
    probe_queue.delete();
    evictions.delete();
    way_freed.delete();
    injected_acks.delete();
    injected_probe_cycle.delete();
    injected_probe_line.delete();
    injected_probe_lane.delete();
    drive_req_credit = '0;
    drive_ack_valid = '0;
    drive_ack_id = '0;
    drive_ack_way = '0;
    drive_prb_valid = '0;
    drive_prb_line = '0;
    drive_agent_ready = 0;
  endfunction

  // the model's own use of the probe port, at most what the port holds
  function void limit_probes(int lanes, int credits);
    probe_lanes = lanes < port_lanes ? lanes : port_lanes;
    probe_credits = credits < port_credits ? credits : port_credits;
  endfunction

  // a port of one lane with one credit
  function void single_probe_port();
    port_lanes = 1;
    port_credits = 1;
    limit_probes(1, 1);
  endfunction

  function int probes_outstanding();
    return probe_sent[0].size() + probe_sent[1].size();
  endfunction

  // every lane holds all of its credits
  function bit probe_credits_home();
    for (int lane = 0; lane < port_lanes; lane++) begin
      if (probe_credit[lane] != port_credits) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function int probe_credits_held();
    return probe_credit[0] + probe_credit[1];
  endfunction

  function bit probe_outstanding_on(int lane, bit [39:0] line);
    foreach (probe_sent[lane][i]) begin
      if (probe_sent[lane][i].line == line) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // sent and not answered, on any lane
  function bit probe_outstanding(bit [39:0] line);
    for (int lane = 0; lane < 2; lane++) begin
      foreach (probe_sent[lane][i]) begin
        if (probe_sent[lane][i].line == line) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function bit idle();
    return requests.size() == 0 && probes_outstanding() == 0 && probe_queue.size() == 0 && injected_acks.size() == 0
           && injected_probe_cycle.size() == 0;
  endfunction

  function bit probe_pending(bit [39:0] line);
    if (probe_outstanding(line)) begin
      return 1;
    end
    foreach (probe_queue[i]) begin
      if (probe_queue[i].line == line) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function void hold(bit [39:0] line);
    hold_until[line] = 64'h7fff_ffff_ffff_ffff;
  endfunction

  function void release_line(bit [39:0] line, longint cycle = 0);
    hold_until[line] = cycle;
  endfunction

  // lane -1 takes whichever lane has a credit
  function void schedule_probe(bit [39:0] line, longint cycle, bit for_other = 1, int lane = -1);
    probe_t probe;
    probe.line = line;
    probe.for_other = for_other;
    probe.not_before = cycle;
    probe.lane = lane;
    probe.sent = -1;
    probe.prompt = 0;
    probe_queue.push_back(probe);
  endfunction

  function void inject_ack(int lane, bit [8:0] id, bit [1:0] way, longint cycle);
    injected_ack_t ack;
    ack.lane = lane;
    ack.id = id;
    ack.way = way;
    ack.cycle = cycle;
    injected_acks.push_back(ack);
  endfunction

  function void inject_probe(bit [39:0] line, longint cycle, int lane = 0);
    injected_probe_cycle.push_back(cycle);
    injected_probe_line.push_back(line);
    injected_probe_lane.push_back(lane);
  endfunction

  function int find_request(bit [39:0] line);
    foreach (requests[i]) begin
      if (requests[i].line == line) begin
        return i;
      end
    end
    return -1;
  endfunction

  function void observe(longint cycle, bit rst_n, bit [1:0] req_valid, bit [17:0] req_id, bit [79:0] req_line,
                        bit [1:0] prb_credit, bit [1:0] prs_valid, bit sdu_ready);
    request_t request;
    int latency;
    if (!rst_n) begin
      if (!in_reset) begin
        reset_state();
      end
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      awake_cycles = 0;
      awake_cycle = cycle;
    end
    awake_cycles++;

    if (sdu_ready && !sdu_ready_seen) begin
      sdu_ready_seen = 1;
      initial_left = initial_credits;
    end
    if (!sdu_ready && sdu_ready_seen) begin
      sdu_tb_log::error("l2_sdu_ready fell while rst_n is high");
      sdu_ready_seen = 0;
    end

    // requests
    for (int lane = 0; lane < 2; lane++) begin
      if (!req_valid[lane]) begin
        continue;
      end
      request.id = req_id[9*lane +: 9];
      request.line = req_line[40*lane +: 40];
      request.lane = lane;
      if (!agent_ready || agent_ready_cycle >= cycle) begin
        sdu_tb_log::error($sformatf("request on lane %0d before the unit could have seen l2_agent_ready", lane));
      end
      if (unit_credits[lane] == 0) begin
        sdu_tb_log::error($sformatf("request on lane %0d without a credit", lane));
      end else begin
        unit_credits[lane]--;
      end
      if (outstanding.exists(request.id)) begin
        sdu_tb_log::error($sformatf("request identifier %0d.%0d sent again while it waits for its ack", request.id[8:6], request.id[5:0]));
      end
      if (request.id[5:0] >= 40) begin
        sdu_tb_log::error($sformatf("request identifier names entry %0d of 40", request.id[5:0]));
      end else if (bank_logging) begin
        bank_log[request.id[5:0] / 10].push_back(request.id[5:0] % 10);
      end
      if (!reference.has_pending_epoch(request.line, request.id[8:6])) begin
        sdu_tb_log::error($sformatf("request %0d.%0d for %s, which has no unwritten store of epoch %0d",
                                    request.id[8:6], request.id[5:0], sdu_tb_reference::line_text(request.line), request.id[8:6]));
      end
      if (first_latency >= 1) begin
        latency = first_latency;
        first_request_cycle = cycle;
        first_request_line = request.line;
      end else begin
        latency = random.range(latency_min, latency_max);
      end
      first_latency = -1;
      request.due = cycle + latency - 1;
      requests.push_back(request);
      outstanding[request.id] = 1;
      request_cycle[request.line] = cycle;
      request_entry[request.line] = int'(request.id[5:0]);
      if (trace) begin
        sdu_tb_log::note($sformatf("l2 request %0d.%0d lane %0d %s", request.id[8:6], request.id[5:0], lane,
                                   sdu_tb_reference::line_text(request.line)));
      end
      requests_total++;
      lane_requests[lane]++;
      epoch_requests[request.id[8:6]]++;
      slice_requests[request.line[1:0]]++;
      if (line_requests.exists(request.line)) begin
        line_requests[request.line]++;
      end else begin
        line_requests[request.line] = 1;
      end
      if (!credit_on_ack) begin
        credit_due[lane].push_back(cycle + random.range(credit_delay_min, credit_delay_max) - 1);
      end
      if (evict_early) begin
        evict_ahead(request.line);
      end
    end

    // probe responses and probe credits, lane by lane
    for (int lane = 0; lane < 2; lane++) begin
      observe_probe_lane(cycle, lane, prb_credit[lane], prs_valid[lane]);
    end
  endfunction

  function longint first_probe_credit_due();
    longint due;
    due = awake_cycle + FIRST_PROBE_CREDIT_AWAKE;
    return agent_ready_cycle + FIRST_PROBE_CREDIT_DELAY > due ? agent_ready_cycle + FIRST_PROBE_CREDIT_DELAY : due;
  endfunction

  function void observe_probe_lane(longint cycle, int lane, bit credit, bit response);
    if (response) begin
      if (probe_sent[lane].size() == 0) begin
        sdu_tb_log::error($sformatf("probe response on lane %0d with no unanswered probe", lane));
      end else begin
        respond(lane, cycle);
        credits_owed[lane]++;
      end
    end
    if (!credit) begin
      // a response credit may only wait for the initial credits, and then comes one a cycle
      if (credits_owed[lane] > 0 && initial_probe_credits[lane] == port_credits) begin
        sdu_tb_log::error($sformatf("probe response on lane %0d without its credit, %0d credits owed", lane, credits_owed[lane]));
        credits_owed[lane]--;
      end
      return;
    end
    if (lane >= port_lanes) begin
      sdu_tb_log::error($sformatf("probe credit on lane %0d of a port with %0d lanes", lane, port_lanes));
    end else if (!agent_ready || agent_ready_cycle >= cycle) begin
      sdu_tb_log::error($sformatf("probe credit on lane %0d before the unit could have seen l2_agent_ready", lane));
    end
    if (initial_probe_credits[lane] < port_credits) begin
      if (initial_probe_credits[lane] == 0) begin
        first_probe_credit_cycle[lane] = cycle;
        if (cycle != first_probe_credit_due()) begin
          sdu_tb_log::error($sformatf("first probe credit on lane %0d in cycle %0d, %0d cycles after l2_agent_ready and %0d after the reset, expected cycle %0d",
                                      lane, cycle, cycle - agent_ready_cycle, cycle - awake_cycle, first_probe_credit_due()));
        end
      end else if (cycle != first_probe_credit_cycle[lane] + initial_probe_credits[lane]) begin
        sdu_tb_log::error($sformatf("initial probe credit %0d of lane %0d came %0d cycles after the first, expected one a cycle",
                                    initial_probe_credits[lane] + 1, lane, cycle - first_probe_credit_cycle[lane]));
      end
      initial_probe_credits[lane]++;
    end else if (credits_owed[lane] > 0) begin
      credits_owed[lane]--;
    end else begin
      sdu_tb_log::error($sformatf("probe credit on lane %0d beyond the lane's %0d credits", lane, port_credits));
      return;
    end
    probe_credit[lane]++;
    if (probe_credit[lane] + probe_sent[lane].size() > port_credits) begin
      sdu_tb_log::error($sformatf("lane %0d: %0d probe credits held and %0d probes unanswered, beyond the lane's %0d credits",
                                  lane, probe_credit[lane], probe_sent[lane].size(), port_credits));
      probe_credit[lane] = port_credits - probe_sent[lane].size();
    end
  endfunction

  // a response answers the oldest unanswered probe of its lane
  function void respond(int lane, longint cycle);
    probe_t probe;
    bit [39:0] line;
    probe = probe_sent[lane].pop_front();
    line = probe.line;
    if (trace) begin
      sdu_tb_log::note($sformatf("l2 response lane %0d %s, %0d stores unwritten", lane, sdu_tb_reference::line_text(line),
                                 reference.pending_count(line)));
    end
    prompt_responses += probe.prompt;
    if (probe.prompt && cycle - probe.sent != PROMPT_RESPONSE_DELAY) begin
      sdu_tb_log::error($sformatf("probe of %s on lane %0d, which nothing in the unit holds, answered %0d cycles after it left, expected %0d",
                                  sdu_tb_reference::line_text(line), lane, cycle - probe.sent, PROMPT_RESPONSE_DELAY));
    end
    last_response_line = line;
    last_response_cycle = cycle;
    last_response_pending = reference.pending_count(line);
    if (!response_pending.exists(line)) begin
      response_pending[line] = last_response_pending;
      line_responses[line] = 1;
    end else begin
      if (last_response_pending > response_pending[line]) begin
        response_pending[line] = last_response_pending;
      end
      line_responses[line]++;
    end
    if (cycle - probe.sent > max_response_wait) begin
      max_response_wait = cycle - probe.sent;
    end
    reference.probe_response(line);
    if (probe.for_other) begin
      directory.take_for_other(line);
      other_until[line] = cycle + random.range(other_hold_min, other_hold_max);
    end else begin
      if (directory.core_owns(line)) begin
        way_freed[{line[7:0], directory.way_of[line]}] = 1;
      end
      directory.give_up(line);
      if (evictions.exists(line[7:0])) begin
        evictions[line[7:0]]--;
        if (evictions[line[7:0]] == 0) begin
          evictions.delete(line[7:0]);
        end
      end
      replacement_responses++;
    end
    responses_total++;
  endfunction

  // a full set gives up a way only through a probe
  function void evict_for(bit [39:0] line);
    if (evictions.exists(line[7:0])) begin
      return;
    end
    void'(start_eviction(line));
  endfunction

  // a request that will need a way probes for it at once, so its ack need not wait
  function void evict_ahead(bit [39:0] line);
    bit line_seen [bit [39:0]];
    bit [39:0] held;
    int needed;
    int supply;
    needed = 0;
    foreach (requests[i]) begin
      if (requests[i].line[7:0] == line[7:0] && !line_seen.exists(requests[i].line)
          && directory.owner_of(requests[i].line) == sdu_tb_directory::NONE) begin
        line_seen[requests[i].line] = 1;
        needed++;
      end
    end
    supply = evictions.exists(line[7:0]) ? evictions[line[7:0]] : 0;
    for (int way = 0; way < 4; way++) begin
      if (!directory.lookup(directory.bank_of(line), directory.set_of(line), way, held)) begin
        supply++;
      end
    end
    while (needed > supply) begin
      if (!start_eviction(line)) begin
        break;
      end
      supply++;
    end
  endfunction

  function bit start_eviction(bit [39:0] line);
    bit [39:0] candidates [$];
    bit [39:0] idle_candidates [$];
    bit [39:0] victim;
    bit [39:0] held;
    for (int way = 0; way < 4; way++) begin
      if (directory.lookup(directory.bank_of(line), directory.set_of(line), way, held) && !probe_pending(held)) begin
        candidates.push_back(held);
        if (reference.pending_count(held) == 0) begin
          idle_candidates.push_back(held);
        end
      end
    end
    if (candidates.size() == 0) begin
      return 0;
    end
    if (victim_oldest) begin
      victim = oldest_line(idle_candidates.size() != 0 ? idle_candidates : candidates);
    end else if (idle_candidates.size() != 0 && random.chance(700)) begin
      victim = idle_candidates[random.below(idle_candidates.size())];
    end else begin
      victim = candidates[random.below(candidates.size())];
    end
    schedule_probe(victim, 0, 0);
    if (evictions.exists(line[7:0])) begin
      evictions[line[7:0]]++;
    end else begin
      evictions[line[7:0]] = 1;
    end
    return 1;
  endfunction

  // the line acknowledged longest ago
  function bit [39:0] oldest_line(bit [39:0] lines [$]);
    bit [39:0] oldest;
    oldest = lines[0];
    foreach (lines[i]) begin
      if (last_ack_cycle[lines[i]] < last_ack_cycle[oldest]) begin
        oldest = lines[i];
      end
    end
    return oldest;
  endfunction

  function void decide(longint cycle);
    bit [39:0] released [$];
    bit line_seen [bit [39:0]];
    bit probed_before [bit [39:0]];
    int target;
    request_t request;
    bit [1:0] used;
    int lane;
    int way;
    bit give;
    bit [39:0] line;
    probe_t probe;

    drive_req_credit = '0;
    drive_ack_valid = '0;
    drive_ack_id = 18'(random.next());
    drive_ack_way = 4'(random.next());
    drive_prb_valid = '0;
    drive_prb_line = 80'({random.next(), random.next()});
    if (in_reset) begin
      drive_agent_ready = 0;
      return;
    end

    // the agent leaves reset a little after the core
    if (!agent_ready && awake_cycles >= agent_ready_delay) begin
      agent_ready = 1;
      agent_ready_cycle = cycle;
    end
    drive_agent_ready = agent_ready;

    // request credits
    for (int i = 0; i < 2; i++) begin
      give = 0;
      if (credit_gate[i] == 0) begin
        continue;
      end
      if (sdu_ready_seen && initial_left[i] > 0) begin
        give = 1;
        initial_left[i]--;
      end else if (credit_due[i].size() != 0 && credit_due[i][0] <= cycle) begin
        give = 1;
        void'(credit_due[i].pop_front());
      end else if (sdu_ready_seen && extra_credit[i] > 0) begin
        give = 1;
        extra_credit[i]--;
      end
      if (give) begin
        if (credit_gate[i] > 0) begin
          credit_gate[i]--;
        end
        drive_req_credit[i] = 1;
        unit_credits[i]++;
        if (unit_credits[i] > 15) begin
          unit_credits[i] = 15;
          credit_overflows++;
        end
      end
    end

    // the second core hands lines back
    foreach (other_until[held]) begin
      if (other_until[held] <= cycle) begin
        released.push_back(held);
      end
    end
    foreach (released[i]) begin
      directory.release_other(released[i]);
      other_until.delete(released[i]);
    end

    // acknowledgments, oldest request of a line first
    used = '0;
    for (int i = 0; i < injected_acks.size(); i++) begin
      if (injected_acks[i].cycle <= cycle && !used[injected_acks[i].lane]) begin
        lane = injected_acks[i].lane;
        used[lane] = 1;
        drive_ack_valid[lane] = 1;
        drive_ack_id[9*lane +: 9] = injected_acks[i].id;
        drive_ack_way[2*lane +: 2] = injected_acks[i].way;
        injected_acks.delete(i);
        i--;
      end
    end
    for (int i = 0; i < 2; i++) begin
      foreach (probe_sent[i][j]) begin
        probed_before[probe_sent[i][j].line] = 1;
      end
    end
    for (int i = 0; i < requests.size() && used != 2'b11 && !hold_all; i++) begin
      if (line_seen.exists(requests[i].line)) begin
        continue;
      end
      line_seen[requests[i].line] = 1;

      // one line may have its younger requests acknowledged first
      target = i;
      if (youngest_first && requests[i].line == youngest_first_line) begin
        for (int j = requests.size() - 1; j > i; j--) begin
          if (requests[j].line == requests[i].line) begin
            target = j;
            break;
          end
        end
      end
      request = requests[target];
      if (request.due > cycle) begin
        continue;
      end
      if (hold_until.exists(request.line)) begin
        if (hold_until[request.line] > cycle) begin
          continue;
        end
      end
      if (directory.owner_of(request.line) == sdu_tb_directory::OTHER) begin
        continue;
      end
      if (probe_outstanding(request.line)) begin
        continue;
      end
      if (directory.core_owns(request.line)) begin
        way = int'(directory.way_of[request.line]);
      end else begin
        way = directory.free_way(request.line);
        if (way < 0) begin
          evict_for(request.line);
          continue;
        end
        new_way_acks++;
        if (way_freed.exists({request.line[7:0], 2'(way)})) begin
          way_freed.delete({request.line[7:0], 2'(way)});
          replaced_way_acks++;
        end
      end
      if (used == 2'b00) begin
        lane = random.below(2);
      end else begin
        lane = used[0] ? 1 : 0;
      end
      // rule 2 of the l2, checked on what goes to the pins
      if (probed_before.exists(request.line)) begin
        sdu_tb_log::error($sformatf("l2 model: ack of %s between its probe and the response", sdu_tb_reference::line_text(request.line)));
      end
      used[lane] = 1;
      drive_ack_valid[lane] = 1;
      drive_ack_id[9*lane +: 9] = request.id;
      drive_ack_way[2*lane +: 2] = 2'(way);
      directory.grant(request.line, way);
      outstanding.delete(request.id);
      if (trace) begin
        sdu_tb_log::note($sformatf("l2 ack %0d.%0d lane %0d way %0d %s", request.id[8:6], request.id[5:0], lane, way,
                                   sdu_tb_reference::line_text(request.line)));
      end
      last_ack_cycle[request.line] = cycle;
      acks_total++;
      if (credit_on_ack) begin
        credit_due[request.lane].push_back(cycle + random.range(credit_delay_min, credit_delay_max) - 1);
      end
      requests.delete(target);
      if (target == i) begin
        i--;
      end
    end

    // probes without a credit, on purpose, one a lane
    used = '0;
    for (int i = 0; i < injected_probe_cycle.size(); i++) begin
      lane = injected_probe_lane[i];
      if (injected_probe_cycle[i] > cycle || used[lane]) begin
        continue;
      end
      if (trace) begin
        sdu_tb_log::note($sformatf("l2 probe without a credit lane %0d %s", lane, sdu_tb_reference::line_text(injected_probe_line[i])));
      end
      used[lane] = 1;
      drive_prb_valid[lane] = 1;
      drive_prb_line[40*lane +: 40] = injected_probe_line[i];
      injected_probe_cycle.delete(i);
      injected_probe_line.delete(i);
      injected_probe_lane.delete(i);
      i--;
    end

    // the second core asks for lines
    if (probe_per_mille > 0 && probe_pool.size() != 0 && random.chance(probe_per_mille)) begin
      line = probe_pool[random.below(probe_pool.size())];
      if (directory.owner_of(line) != sdu_tb_directory::OTHER && !probe_pending(line)) begin
        schedule_probe(line, 0, 1);
      end
    end
    // a probe on each lane as soon as its first credit is in
    if (probe_on_credit != 0) begin
      for (int i = 0; i < probe_lanes; i++) begin
        if (probe_on_credit[i] && probe_credit[i] != 0) begin
          probe_on_credit[i] = 0;
          probe.line = probe_on_credit_line[i];
          probe.for_other = 1;
          probe.lane = i;
          send_probe(probe, cycle);
        end
      end
      return;
    end

    // one probe a lane, the lane with more credits first
    for (int pass = 0; pass < 2; pass++) begin
      lane = pick_lane(used);
      if (lane < 0) begin
        break;
      end
      used[lane] = 1;
      for (int i = 0; i < probe_queue.size(); i++) begin
        if (probe_queue[i].not_before > cycle || (probe_queue[i].lane >= 0 && probe_queue[i].lane != lane)) begin
          continue;
        end
        probe = probe_queue[i];
        probe_queue.delete(i);
        if (probe.for_other && directory.owner_of(probe.line) == sdu_tb_directory::OTHER) begin
          break;
        end
        probe.lane = lane;
        send_probe(probe, cycle);
        break;
      end
    end
  endfunction

  function int pick_lane(bit [1:0] used);
    int best;
    best = -1;
    for (int lane = 0; lane < probe_lanes; lane++) begin
      if (used[lane] || probe_credit[lane] == 0 || probe_sent[lane].size() >= probe_credits) begin
        continue;
      end
      if (best < 0 || probe_credit[lane] > probe_credit[best]
          || (probe_credit[lane] == probe_credit[best] && random.below(2) == 1)) begin
        best = lane;
      end
    end
    return best;
  endfunction

  function void send_probe(probe_t probe, longint cycle);
    int lane;
    lane = probe.lane;
    if (trace) begin
      sdu_tb_log::note($sformatf("l2 probe lane %0d %s", lane, sdu_tb_reference::line_text(probe.line)));
    end
    drive_prb_valid[lane] = 1;
    drive_prb_line[40*lane +: 40] = probe.line;
    probe.sent = cycle;
    last_probe_cycle[lane][probe.line] = cycle;
    probe.prompt = probe_sent[lane].size() == 0 && !directory.core_owns(probe.line);
    probe_credit[lane]--;
    probe_sent[lane].push_back(probe);
    probes_total++;
    lane_probes[lane]++;
    if (!probe.for_other) begin
      replacement_probes++;
    end
  endfunction
endclass

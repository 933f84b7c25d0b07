// Scoreboard over the free issue order of receive and doorbell events
package tpe_scoreboard_pkg;

  import tpe_tb_pkg::*;
  import tpe_ref_model_pkg::*;

  localparam int STREAM_PB = 0;
  localparam int STREAM_CQ = 1;
  localparam int STREAM_RESULT = 2;
  localparam int STREAMS = 3;
  localparam int QPS = 2048;

  typedef struct packed {
    event_t event_data;
    int seq;
    int other_count;
    int configs_before;
    int rx_before;
    int db_before;
    logic check_result;
    longint cycle;
  } entry_t;

  typedef struct packed {
    logic [CTX_W-1:0] data;
    logic [1:0] source;
    logic gen_free;
    int seq;
    longint cycle;
  } prediction_t;

  typedef struct packed {
    logic [CTX_W-1:0] data;
    longint cycle;
    int index;
  } observation_t;

  typedef struct packed {
    logic [1:0] stream;
    int index;
    logic [1:0] source;
    int seq;
    longint accept_cycle;
    longint observe_cycle;
  } attribution_t;

  function automatic string describe(input int stream, input logic [CTX_W-1:0] data);
    if (stream == STREAM_PB)
      return describe_pb(data[PB_W-1:0]);
    if (stream == STREAM_CQ)
      return describe_cq(data[CQ_W-1:0]);
    return describe_context(ctx_t'(data));
  endfunction

  function automatic string stream_name(input int stream);
    if (stream == STREAM_PB)
      return "pb";
    if (stream == STREAM_CQ)
      return "cq";
    return "result";
  endfunction

  // Receive and doorbell events that wait together may issue in either
  // order, so each QP keeps every history that agrees with the responses
  // seen so far. A history that predicts another response is dropped, and
  // the run fails when a QP has none left.
  class hypothesis;
    ctx_t context_word;
    int rx_position;
    int db_position;
    int config_position;
    int observed_position[STREAMS];
    prediction_t pending_pb[$];
    prediction_t pending_cq[$];
    prediction_t pending_result[$];
    bit armed;
    longint due_low;
    longint due_high;
    longint last_cycle;
    logic [255:0] inject;
    logic [255:0] flips;
    bit gen_free;
    int count_low[COUNTERS];
    int count_high[COUNTERS];
    attribution_t attributions[$];
    bit dead;
    string reason;

    function new();
      context_word = '0;
      rx_position = 0;
      db_position = 0;
      config_position = 0;
      for (int s = 0; s < STREAMS; s++)
        observed_position[s] = 0;
      armed = 0;
      due_low = 0;
      due_high = 0;
      last_cycle = 0;
      inject = '0;
      flips = '0;
      gen_free = 0;
      for (int i = 0; i < COUNTERS; i++) begin
        count_low[i] = 0;
        count_high[i] = 0;
      end
      dead = 0;
      reason = "";
    endfunction

    function hypothesis copy();
      hypothesis other;
      other = new();
      other.context_word = context_word;
      other.rx_position = rx_position;
      other.db_position = db_position;
      other.config_position = config_position;
      other.observed_position = observed_position;
      other.pending_pb = pending_pb;
      other.pending_cq = pending_cq;
      other.pending_result = pending_result;
      other.armed = armed;
      other.due_low = due_low;
      other.due_high = due_high;
      other.last_cycle = last_cycle;
      other.inject = inject;
      other.flips = flips;
      other.gen_free = gen_free;
      other.count_low = count_low;
      other.count_high = count_high;
      other.attributions = attributions;
      return other;
    endfunction

    function int pending_size(input int stream);
      if (stream == STREAM_PB)
        return pending_pb.size();
      if (stream == STREAM_CQ)
        return pending_cq.size();
      return pending_result.size();
    endfunction

    function void push_pending(input int stream, input prediction_t p);
      if (stream == STREAM_PB)
        pending_pb.push_back(p);
      else if (stream == STREAM_CQ)
        pending_cq.push_back(p);
      else
        pending_result.push_back(p);
    endfunction

    function prediction_t pop_pending(input int stream);
      if (stream == STREAM_PB)
        return pending_pb.pop_front();
      if (stream == STREAM_CQ)
        return pending_cq.pop_front();
      return pending_result.pop_front();
    endfunction

    // Hypotheses with equal keys behave the same from here on.
    function string key();
      string text;
      text = $sformatf("%h %0d %0d %0d %0d %0d %0d %0d %h %h %0d", context_word, rx_position, db_position,
                       config_position, observed_position[0], observed_position[1], observed_position[2], armed,
                       inject, flips, gen_free);
      foreach (pending_pb[i])
        text = {text, $sformatf(" p%h", pending_pb[i].data[PB_W-1:0])};
      foreach (pending_cq[i])
        text = {text, $sformatf(" c%h", pending_cq[i].data[CQ_W-1:0])};
      foreach (pending_result[i])
        text = {text, $sformatf(" r%h", pending_result[i].data)};
      return text;
    endfunction

    function void merge(hypothesis other);
      if (other.due_low < due_low)
        due_low = other.due_low;
      if (other.due_high > due_high)
        due_high = other.due_high;
      if (other.last_cycle < last_cycle)
        last_cycle = other.last_cycle;
      for (int i = 0; i < COUNTERS; i++) begin
        if (other.count_low[i] < count_low[i])
          count_low[i] = other.count_low[i];
        if (other.count_high[i] > count_high[i])
          count_high[i] = other.count_high[i];
      end
    endfunction
  endclass

  // Events, observations and hypotheses of one QP
  class qp_track;
    int qp;
    entry_t rx_list[$];
    entry_t db_list[$];
    entry_t config_list[$];
    int rx_base;
    int db_base;
    int config_base;
    observation_t observed_pb[$];
    observation_t observed_cq[$];
    observation_t observed_result[$];
    int observed_base[STREAMS];
    int rx_count;
    int db_count;
    int config_count;
    hypothesis hypotheses[$];
    longint wake;

    function new(input int number);
      hypothesis first;
      qp = number;
      wake = 0;
      rx_base = 0;
      db_base = 0;
      config_base = 0;
      for (int s = 0; s < STREAMS; s++)
        observed_base[s] = 0;
      rx_count = 0;
      db_count = 0;
      config_count = 0;
      first = new();
      hypotheses.push_back(first);
    endfunction

    function int observed_size(input int stream);
      if (stream == STREAM_PB)
        return observed_pb.size();
      if (stream == STREAM_CQ)
        return observed_cq.size();
      return observed_result.size();
    endfunction

    function observation_t observed_at(input int stream, input int offset);
      if (stream == STREAM_PB)
        return observed_pb[offset];
      if (stream == STREAM_CQ)
        return observed_cq[offset];
      return observed_result[offset];
    endfunction

    function bit idle();
      return hypotheses.size() == 1 && rx_list.size() == 0 && db_list.size() == 0 && config_list.size() == 0
             && observed_pb.size() == 0 && observed_cq.size() == 0 && observed_result.size() == 0
             && hypotheses[0].pending_pb.size() == 0 && hypotheses[0].pending_cq.size() == 0
             && hypotheses[0].pending_result.size() == 0 && !hypotheses[0].armed;
    endfunction
  endclass

  class scoreboard;
    qp_track tracks[QPS];
    bit active[int];
    bit dirty[int];
    int rx_total;
    int db_total;
    int config_total;
    int stream_total[STREAMS];
    longint now;
    bit failed;
    string failure;
    int committed_low[COUNTERS];
    int committed_high[COUNTERS];
    attribution_t committed[$];
    int hypothesis_peak;
    longint service_count;

    // Bench assumptions, not figures of the specification: an event is
    // overtaken by at most order_window acceptances on the other port, and
    // issues within settle_cycles of its acceptance.
    int order_window;
    longint settle_cycles;
    longint issue_slack;
    int max_hypotheses;

    function new();
      order_window = 8;
      settle_cycles = 2000;
      issue_slack = 64;
      max_hypotheses = 4096;
      rx_total = 0;
      db_total = 0;
      config_total = 0;
      now = 0;
      failed = 0;
      failure = "";
      hypothesis_peak = 1;
      service_count = 0;
      clear();
    endfunction

    // core reset: every context is zero again
    function void clear();
      for (int q = 0; q < QPS; q++)
        tracks[q] = null;
      active.delete();
      dirty.delete();
      committed.delete();
      for (int s = 0; s < STREAMS; s++)
        stream_total[s] = 0;
      for (int i = 0; i < COUNTERS; i++) begin
        committed_low[i] = 0;
        committed_high[i] = 0;
      end
    endfunction

    function void fail(input string message);
      if (!failed) begin
        failed = 1;
        failure = message;
      end
    endfunction

    function qp_track track(input int qp);
      if (tracks[qp] == null)
        tracks[qp] = new(qp);
      active[qp] = 1;
      dirty[qp] = 1;
      return tracks[qp];
    endfunction

    // accepted transfers and commands
    function void accept_rx(input logic [RX_W-1:0] data, input longint cycle);
      qp_track t;
      entry_t e;
      t = track(int'(data[QP_W-1:0]));
      e = '0;
      e.event_data.source = SOURCE_RX;
      e.event_data.data = data;
      e.seq = rx_total;
      e.other_count = db_total;
      e.configs_before = t.config_count;
      e.cycle = cycle;
      t.rx_list.push_back(e);
      t.rx_count++;
      rx_total++;
    endfunction

    function void accept_db(input logic [DB_W-1:0] data, input longint cycle);
      qp_track t;
      entry_t e;
      t = track(int'(data[QP_W-1:0]));
      e = '0;
      e.event_data.source = SOURCE_DB;
      e.event_data.data = {32'd0, data};
      e.seq = db_total;
      e.other_count = rx_total;
      e.configs_before = t.config_count;
      e.cycle = cycle;
      t.db_list.push_back(e);
      t.db_count++;
      db_total++;
    endfunction

    function void add_config(input int qp, input logic [3:0] opcode, input logic [CTX_W-1:0] stage,
                             input logic [255:0] inject, input bit check_result, input longint cycle);
      qp_track t;
      entry_t e;
      t = track(qp);
      e = '0;
      e.event_data.source = SOURCE_CONFIG;
      e.event_data.opcode = opcode;
      e.event_data.stage = stage;
      e.event_data.inject = inject;
      e.seq = config_total;
      e.rx_before = t.rx_count;
      e.db_before = t.db_count;
      e.check_result = check_result;
      e.cycle = cycle;
      t.config_list.push_back(e);
      t.config_count++;
      config_total++;
    endfunction

    function void observe(input int stream, input logic [CTX_W-1:0] data, input int qp, input longint cycle);
      qp_track t;
      observation_t o;
      prediction_t p;
      int alive;
      string reason;
      if (qp < 0 || qp >= QPS) begin
        fail($sformatf("%s response for QP %0d out of range: %s", stream_name(stream), qp, describe(stream, data)));
        return;
      end
      t = track(qp);
      o.data = data;
      o.cycle = cycle;
      o.index = stream_total[stream];
      stream_total[stream]++;
      if (stream == STREAM_PB)
        t.observed_pb.push_back(o);
      else if (stream == STREAM_CQ)
        t.observed_cq.push_back(o);
      else
        t.observed_result.push_back(o);
      alive = 0;
      foreach (t.hypotheses[i]) begin
        if (t.hypotheses[i].pending_size(stream) > 0) begin
          p = t.hypotheses[i].pop_pending(stream);
          match(t.hypotheses[i], stream, p, o);
        end
        if (!t.hypotheses[i].dead)
          alive++;
        else
          reason = t.hypotheses[i].reason;
      end
      if (alive == 0)
        fail($sformatf("QP %0d: %s", qp, reason));
      else
        prune(t);
    endfunction

    function void match(hypothesis h, input int stream, input prediction_t p, input observation_t o);
      attribution_t a;
      ctx_t predicted;
      ctx_t seen;
      logic [7:0] offset;
      prediction_t later;

      // A generation left open by repeated timeouts is taken from the result.
      if (stream == STREAM_RESULT && p.gen_free) begin
        predicted = ctx_t'(p.data);
        seen = ctx_t'(o.data);
        offset = seen.gen - predicted.gen;
        predicted.gen = seen.gen;
        p.data = predicted;
        if (p.data == o.data && offset != 8'd0) begin
          h.context_word.gen = h.context_word.gen + offset;
          foreach (h.pending_result[i]) begin
            later = h.pending_result[i];
            predicted = ctx_t'(later.data);
            predicted.gen = predicted.gen + offset;
            later.data = predicted;
            h.pending_result[i] = later;
          end
        end
      end
      if (p.data != o.data) begin
        h.dead = 1;
        h.reason = $sformatf("%s response %0d at cycle %0d\n  expected %s\n  observed %s", stream_name(stream),
                             o.index, o.cycle, describe(stream, p.data), describe(stream, o.data));
        return;
      end
      h.observed_position[stream]++;
      a.stream = 2'(stream);
      a.index = o.index;
      a.source = p.source;
      a.seq = p.seq;
      a.accept_cycle = p.cycle;
      a.observe_cycle = o.cycle;
      h.attributions.push_back(a);
    endfunction

    function void predict(qp_track t, hypothesis h, input int stream, input prediction_t p);
      int offset;
      offset = h.observed_position[stream] - t.observed_base[stream];
      if (h.pending_size(stream) == 0 && offset < t.observed_size(stream))
        match(h, stream, p, t.observed_at(stream, offset));
      else
        h.push_pending(stream, p);
    endfunction

    function void prune(qp_track t);
      hypothesis kept[$];
      foreach (t.hypotheses[i])
        if (!t.hypotheses[i].dead)
          kept.push_back(t.hypotheses[i]);
      t.hypotheses = kept;
    endfunction

    // apply one event to one hypothesis
    function void run_model(qp_track t, hypothesis h, input event_t event_in, input logic [1:0] source,
                            input int seq, input longint cycle, input bit check_result,
                            input longint issue_low, input longint issue_high);
      ctx_t context_in;
      ctx_t context_out;
      outcome_t outcome;
      int ecc;
      bit was_armed;
      prediction_t p;

      was_armed = h.armed;
      context_in = h.context_word;
      ecc = ECC_CLEAN;
      if (h.flips != '0) begin
        ecc = ecc_class(h.flips);
        if (ecc == ECC_UNCORRECTABLE)
          context_in = context_in ^ context_flips(h.flips);
      end
      process_event(11'(t.qp), context_in, event_in, ecc, context_out, outcome);
      h.context_word = context_out;

      // write-back, with a pending injection
      h.flips = h.inject;
      h.inject = '0;

      for (int i = 0; i < COUNTERS; i++)
        if (outcome.count[i]) begin
          h.count_low[i]++;
          h.count_high[i]++;
        end

      if (outcome.arm) begin
        h.armed = 1;
        h.due_low = issue_low + TICK_CYCLES * longint'(context_out.timeout);
        h.due_high = issue_high + TICK_CYCLES * (longint'(context_out.timeout) + 1) + SWEEP_CYCLES + issue_slack;
      end
      if (outcome.disarm)
        h.armed = 0;

      // Every timeout that the model places re-arms or disarms its entry.
      if (source == SOURCE_TIMEOUT && !outcome.arm && !outcome.disarm) begin
        h.dead = 1;
        h.reason = "a processed TIMEOUT left its entry neither re-armed nor disarmed";
      end

      // An expired entry can send further timeouts until the first is
      // processed. Each that finds the QP out of RTS adds one to gen, so gen
      // is open from a timeout that leaves the QP out of RTS, or a SETUP out
      // of RTS over an armed timer, up to the next SETUP into RTS.
      p.gen_free = h.gen_free;
      if (source == SOURCE_TIMEOUT && context_out.state != QPS_RTS)
        h.gen_free = 1;
      if (source == SOURCE_CONFIG && event_in.opcode == CMD_SETUP) begin
        if (context_out.state == QPS_RTS)
          h.gen_free = 0;
        else if (was_armed)
          h.gen_free = 1;
      end
      p.gen_free = p.gen_free | h.gen_free;

      p.source = source;
      p.seq = seq;
      p.cycle = cycle;
      if (outcome.pb_valid) begin
        p.data = {32'd0, outcome.pb};
        predict(t, h, STREAM_PB, p);
      end
      if (outcome.cq_valid) begin
        p.data = {96'd0, outcome.cq};
        predict(t, h, STREAM_CQ, p);
      end
      if (outcome.result_valid && check_result) begin
        p.data = outcome.result;
        predict(t, h, STREAM_RESULT, p);
      end
    endfunction

    function void apply_entry(qp_track t, hypothesis h, input entry_t e);
      if (e.cycle > h.last_cycle)
        h.last_cycle = e.cycle;
      if (e.event_data.source == SOURCE_CONFIG) begin
        h.config_position++;
        if (e.event_data.opcode == CMD_INJECT) begin
          h.inject = e.event_data.inject;
          return;
        end
        run_model(t, h, e.event_data, SOURCE_CONFIG, e.seq, e.cycle, e.check_result, e.cycle, e.cycle + 4 * issue_slack);
        return;
      end
      if (e.event_data.source == SOURCE_RX)
        h.rx_position++;
      else
        h.db_position++;
      run_model(t, h, e.event_data, e.event_data.source, e.seq, e.cycle, 1'b0, e.cycle + 1, e.cycle + 1 + issue_slack);
    endfunction

    function void apply_timeout(qp_track t, hypothesis h, input longint issue_low, input longint issue_high);
      event_t e;
      e = '0;
      e.source = SOURCE_TIMEOUT;
      e.generation = h.context_word.gen;
      // a timeout placed after an event issued after it
      if (h.last_cycle > issue_low)
        issue_low = h.last_cycle;
      if (issue_high < issue_low)
        issue_high = issue_low;
      run_model(t, h, e, SOURCE_TIMEOUT, -1, issue_low, 1'b0, issue_low, issue_high);
    endfunction

    // Successors of one hypothesis, or 0 when it must wait for more input.
    function bit expand(qp_track t, hypothesis h, input bit flush, ref hypothesis successors[$]);
      entry_t rx_next;
      entry_t db_next;
      entry_t config_next;
      bit has_rx;
      bit has_db;
      bit has_config;
      bit config_ready;
      bit rx_ok;
      bit db_ok;
      bit has_event;
      bit must_timeout;
      bit may_timeout;
      longint earliest;
      longint pending_first;
      longint window_high;
      hypothesis s;

      has_config = (h.config_position - t.config_base) < t.config_list.size();
      if (has_config)
        config_next = t.config_list[h.config_position - t.config_base];
      has_rx = (h.rx_position - t.rx_base) < t.rx_list.size();
      if (has_rx) begin
        rx_next = t.rx_list[h.rx_position - t.rx_base];
        if (rx_next.configs_before != h.config_position)
          has_rx = 0;
      end
      has_db = (h.db_position - t.db_base) < t.db_list.size();
      if (has_db) begin
        db_next = t.db_list[h.db_position - t.db_base];
        if (db_next.configs_before != h.config_position)
          has_db = 0;
      end
      config_ready = has_config && h.rx_position == config_next.rx_before && h.db_position == config_next.db_before;

      // receive and doorbell order
      rx_ok = 0;
      db_ok = 0;
      if (!config_ready) begin
        if (has_rx) begin
          if (has_db)
            rx_ok = rx_next.seq < db_next.other_count + order_window;
          else
            rx_ok = flush || db_total >= rx_next.other_count + order_window || now >= rx_next.cycle + settle_cycles
                    || (has_config && h.db_position == config_next.db_before);
        end
        if (has_db) begin
          if (has_rx)
            db_ok = db_next.seq < rx_next.other_count + order_window;
          else
            db_ok = flush || rx_total >= db_next.other_count + order_window || now >= db_next.cycle + settle_cycles
                    || (has_config && h.rx_position == config_next.rx_before);
        end
      end
      has_event = config_ready || rx_ok || db_ok;

      earliest = now;
      if (config_ready)
        earliest = config_next.cycle;
      if (rx_ok && rx_next.cycle < earliest)
        earliest = rx_next.cycle;
      if (db_ok && db_next.cycle < earliest)
        earliest = db_next.cycle;

      // timeouts, placed by time against the events around them
      must_timeout = 0;
      may_timeout = 0;
      if (h.armed) begin
        if (has_event) begin
          must_timeout = h.due_high < earliest;
          may_timeout = h.due_low <= earliest + issue_slack;
        end else begin
          pending_first = now;
          if (has_rx && rx_next.cycle < pending_first)
            pending_first = rx_next.cycle;
          if (has_db && db_next.cycle < pending_first)
            pending_first = db_next.cycle;
          if (has_config && config_next.cycle < pending_first)
            pending_first = config_next.cycle;
          must_timeout = h.due_high < pending_first;
        end
      end

      if (must_timeout) begin
        s = h.copy();
        apply_timeout(t, s, h.due_low, h.due_high);
        successors.push_back(s);
        return 1;
      end
      if (!has_event)
        return 0;

      // Branch only where the outcome can be checked at once: a hypothesis
      // with responses still to be seen waits for them first.
      if (!flush && int'(may_timeout) + int'(config_ready) + int'(rx_ok) + int'(db_ok) > 1
          && (h.pending_pb.size() > 0 || h.pending_cq.size() > 0))
        return 0;
      if (may_timeout) begin
        s = h.copy();
        window_high = earliest + issue_slack;
        if (h.due_high < window_high)
          window_high = h.due_high;
        apply_timeout(t, s, h.due_low, window_high);
        successors.push_back(s);
      end
      if (config_ready) begin
        s = h.copy();
        apply_entry(t, s, config_next);
        successors.push_back(s);
      end
      if (rx_ok) begin
        s = h.copy();
        apply_entry(t, s, rx_next);
        successors.push_back(s);
      end
      if (db_ok) begin
        s = h.copy();
        apply_entry(t, s, db_next);
        successors.push_back(s);
      end
      return 1;
    endfunction

    function void dedup(qp_track t);
      hypothesis by_key[string];
      hypothesis kept[$];
      string k;
      if (t.hypotheses.size() <= 1)
        return;
      foreach (t.hypotheses[i]) begin
        k = t.hypotheses[i].key();
        if (by_key.exists(k)) begin
          by_key[k].merge(t.hypotheses[i]);
        end else begin
          by_key[k] = t.hypotheses[i];
          kept.push_back(t.hypotheses[i]);
        end
      end
      t.hypotheses = kept;
    endfunction

    function void trim(qp_track t);
      int low[6];
      hypothesis h;
      h = t.hypotheses[0];
      low[0] = h.rx_position;
      low[1] = h.db_position;
      low[2] = h.config_position;
      for (int s = 0; s < STREAMS; s++)
        low[3 + s] = h.observed_position[s];
      foreach (t.hypotheses[i]) begin
        h = t.hypotheses[i];
        if (h.rx_position < low[0])
          low[0] = h.rx_position;
        if (h.db_position < low[1])
          low[1] = h.db_position;
        if (h.config_position < low[2])
          low[2] = h.config_position;
        for (int s = 0; s < STREAMS; s++)
          if (h.observed_position[s] < low[3 + s])
            low[3 + s] = h.observed_position[s];
      end
      while (t.rx_base < low[0]) begin
        void'(t.rx_list.pop_front());
        t.rx_base++;
      end
      while (t.db_base < low[1]) begin
        void'(t.db_list.pop_front());
        t.db_base++;
      end
      while (t.config_base < low[2]) begin
        void'(t.config_list.pop_front());
        t.config_base++;
      end
      while (t.observed_base[STREAM_PB] < low[3]) begin
        void'(t.observed_pb.pop_front());
        t.observed_base[STREAM_PB]++;
      end
      while (t.observed_base[STREAM_CQ] < low[4]) begin
        void'(t.observed_cq.pop_front());
        t.observed_base[STREAM_CQ]++;
      end
      while (t.observed_base[STREAM_RESULT] < low[5]) begin
        void'(t.observed_result.pop_front());
        t.observed_base[STREAM_RESULT]++;
      end
    endfunction

    function void commit(hypothesis h);
      foreach (h.attributions[i])
        committed.push_back(h.attributions[i]);
      h.attributions.delete();
      for (int i = 0; i < COUNTERS; i++) begin
        committed_low[i] += h.count_low[i];
        committed_high[i] += h.count_high[i];
        h.count_low[i] = 0;
        h.count_high[i] = 0;
      end
    endfunction

    function void advance(qp_track t, input bit flush);
      bit changed;
      int rounds;
      hypothesis next[$];
      hypothesis successors[$];
      string reason;
      rounds = 0;
      do begin
        changed = 0;
        next.delete();
        foreach (t.hypotheses[i]) begin
          successors.delete();
          if (expand(t, t.hypotheses[i], flush, successors)) begin
            changed = 1;
            foreach (successors[j])
              if (!successors[j].dead)
                next.push_back(successors[j]);
              else
                reason = successors[j].reason;
          end else begin
            next.push_back(t.hypotheses[i]);
          end
        end
        if (next.size() == 0) begin
          fail($sformatf("QP %0d: %s", t.qp, reason));
          return;
        end
        t.hypotheses = next;
        dedup(t);
        if (t.hypotheses.size() > hypothesis_peak)
          hypothesis_peak = t.hypotheses.size();
        if (t.hypotheses.size() > max_hypotheses) begin
          fail($sformatf("QP %0d: more than %0d open issue orders", t.qp, max_hypotheses));
          return;
        end
        rounds++;
        if (rounds > 1000000) begin
          fail($sformatf("QP %0d: scoreboard does not settle", t.qp));
          return;
        end
      end while (changed);
      trim(t);
      if (t.hypotheses.size() == 1)
        commit(t.hypotheses[0]);

      // A QP with no event left to place changes with time only when a timer
      // passes the end of its window, so the periodic service skips it until then.
      t.wake = 64'h7fff_ffff_ffff_ffff;
      foreach (t.hypotheses[i]) begin
        if (t.hypotheses[i].rx_position - t.rx_base < t.rx_list.size()
            || t.hypotheses[i].db_position - t.db_base < t.db_list.size()
            || t.hypotheses[i].config_position - t.config_base < t.config_list.size())
          t.wake = 0;
        else if (t.hypotheses[i].armed && t.hypotheses[i].due_high + 1 < t.wake)
          t.wake = t.hypotheses[i].due_high + 1;
      end
    endfunction

    // called once per core cycle
    function void service();
      int list[$];
      service_count++;
      if (service_count % 16 == 0) begin
        foreach (active[q])
          if (dirty.exists(q) || tracks[q].wake <= now)
            list.push_back(q);
      end else begin
        foreach (dirty[q])
          list.push_back(q);
      end
      dirty.delete();
      foreach (list[i]) begin
        if (failed)
          return;
        advance(tracks[list[i]], 1'b0);
        if (tracks[list[i]].idle())
          active.delete(list[i]);
      end
    endfunction

    // after the block has gone quiet: no event can still be overtaken
    function void flush();
      int list[$];
      foreach (active[q])
        list.push_back(q);
      foreach (list[i]) begin
        if (failed)
          return;
        advance(tracks[list[i]], 1'b1);
      end
    endfunction

    // every event explained, every response seen
    function void final_check();
      hypothesis complete[$];
      hypothesis h;
      qp_track t;
      string left;
      flush();
      foreach (active[q]) begin
        if (failed)
          return;
        t = tracks[q];
        complete.delete();
        foreach (t.hypotheses[i]) begin
          h = t.hypotheses[i];
          if (h.rx_position == t.rx_base + t.rx_list.size() && h.db_position == t.db_base + t.db_list.size()
              && h.config_position == t.config_base + t.config_list.size() && h.pending_pb.size() == 0
              && h.pending_cq.size() == 0 && h.pending_result.size() == 0
              && h.observed_position[STREAM_PB] == t.observed_base[STREAM_PB] + t.observed_pb.size()
              && h.observed_position[STREAM_CQ] == t.observed_base[STREAM_CQ] + t.observed_cq.size()
              && h.observed_position[STREAM_RESULT] == t.observed_base[STREAM_RESULT] + t.observed_result.size())
            complete.push_back(h);
        end
        if (complete.size() == 0) begin
          h = t.hypotheses[0];
          left = "";
          if (h.pending_pb.size() > 0)
            left = {left, "\n  missing pb ", describe_pb(h.pending_pb[0].data[PB_W-1:0])};
          if (h.pending_cq.size() > 0)
            left = {left, "\n  missing cq ", describe_cq(h.pending_cq[0].data[CQ_W-1:0])};
          if (h.pending_result.size() > 0)
            left = {left, "\n  missing result ", describe_context(ctx_t'(h.pending_result[0].data))};
          if (h.observed_position[STREAM_PB] < t.observed_base[STREAM_PB] + t.observed_pb.size())
            left = {left, "\n  unexpected pb ", describe_pb(t.observed_pb[h.observed_position[STREAM_PB]
                                                                           - t.observed_base[STREAM_PB]].data[PB_W-1:0])};
          if (h.observed_position[STREAM_CQ] < t.observed_base[STREAM_CQ] + t.observed_cq.size())
            left = {left, "\n  unexpected cq ", describe_cq(t.observed_cq[h.observed_position[STREAM_CQ]
                                                                           - t.observed_base[STREAM_CQ]].data[CQ_W-1:0])};
          if (h.rx_position < t.rx_base + t.rx_list.size() || h.db_position < t.db_base + t.db_list.size())
            left = {left, "\n  events not processed"};
          fail($sformatf("QP %0d at the end of traffic:%s", t.qp, left));
          return;
        end
        t.hypotheses = complete;
        foreach (complete[0].attributions[i])
          committed.push_back(complete[0].attributions[i]);
        foreach (complete[i])
          complete[i].attributions.delete();
        if (complete.size() == 1)
          commit(complete[0]);
      end
    endfunction

    // expected counter range
    function void counter_range(input int index, output longint low, output longint high);
      int best_low;
      int best_high;
      low = committed_low[index];
      high = committed_high[index];
      foreach (active[q]) begin
        best_low = tracks[q].hypotheses[0].count_low[index];
        best_high = tracks[q].hypotheses[0].count_high[index];
        foreach (tracks[q].hypotheses[i]) begin
          if (tracks[q].hypotheses[i].count_low[index] < best_low)
            best_low = tracks[q].hypotheses[i].count_low[index];
          if (tracks[q].hypotheses[i].count_high[index] > best_high)
            best_high = tracks[q].hypotheses[i].count_high[index];
        end
        low += best_low;
        high += best_high;
      end
    endfunction

    // the model's context of a settled QP
    function ctx_t context_of(input int qp);
      if (tracks[qp] == null)
        return '0;
      return tracks[qp].hypotheses[0].context_word;
    endfunction

    // Responses of each source leave each port in acceptance order.
    function void check_order();
      attribution_t by_index[int];
      int last_seq[2];
      for (int s = 0; s < STREAMS; s++) begin
        by_index.delete();
        foreach (committed[i])
          if (committed[i].stream == 2'(s))
            by_index[committed[i].index] = committed[i];
        last_seq[0] = -1;
        last_seq[1] = -1;
        foreach (by_index[index]) begin
          if (by_index[index].source == SOURCE_RX || by_index[index].source == SOURCE_DB) begin
            if (by_index[index].seq <= last_seq[by_index[index].source[0]]) begin
              fail($sformatf("%s response %0d left out of issue order (event %0d of its port after event %0d)",
                             stream_name(s), index, by_index[index].seq, last_seq[by_index[index].source[0]]));
              return;
            end
            last_seq[by_index[index].source[0]] = by_index[index].seq;
          end
        end
      end
    endfunction

    // largest cycles from an event's transfer to one of its responses
    function longint latency_peak();
      longint peak;
      peak = -1;
      foreach (committed[i])
        if ((committed[i].source == SOURCE_RX || committed[i].source == SOURCE_DB)
            && committed[i].stream != STREAM_RESULT
            && committed[i].observe_cycle - committed[i].accept_cycle > peak)
          peak = committed[i].observe_cycle - committed[i].accept_cycle;
      return peak;
    endfunction

    function int latency_count(input longint cycles);
      int total;
      total = 0;
      foreach (committed[i])
        if ((committed[i].source == SOURCE_RX || committed[i].source == SOURCE_DB)
            && committed[i].stream != STREAM_RESULT
            && committed[i].observe_cycle - committed[i].accept_cycle != cycles)
          total++;
      return total;
    endfunction
  endclass

endpackage

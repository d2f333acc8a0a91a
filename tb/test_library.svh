// ============================================================================
// test_library.svh : stimulus helpers and the runs of the testbench
// ============================================================================

class test_library extends register_agent;

  static function automatic void set_ready(int mode, int percent = 70);
    for (int c = 0; c < CORES; c++) begin
      ready_mode[c] = mode;
      ready_percent[c] = percent;
    end
  endfunction

  static function automatic void randomize_ready();
    for (int c = 0; c < CORES; c++) begin
      ready_mode[c] = random_range(0, 3);
      if (ready_mode[c] == READY_NEVER)
        ready_mode[c] = READY_BURSTY;
      ready_percent[c] = random_range(30, 95);
    end
  endfunction

  static function automatic void slow_l2(int percent, int delay);
    aw_ready_percent = percent;
    w_ready_percent = percent + 10;
    ar_ready_percent = percent;
    b_delay_low = 0;
    b_delay_high = delay;
    r_delay_low = 1;
    r_delay_high = delay;
    r_gap_percent = 100 - percent;
  endfunction

  static function automatic int random_groups();
    int pick;
    pick = random_range(0, 99);
    if (pick < 8)
      return 0;
    if (pick < 75)
      return random_range(1, 8);
    if (pick < 96)
      return random_range(9, 24);
    return 255;
  endfunction

  static function automatic int queue_random(int port, int gap_max);
    return new_task(port, random_range(0, 15), random_groups(), random_range(0, gap_max));
  endfunction

  static task automatic wait_cycles(int count);
    repeat (count)
      @(clock_tick);
  endtask

  static task automatic wait_ports_idle(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (1) begin
      bit idle;
      idle = 1;
      for (int p = 0; p < PORTS; p++)
        if (port_queue[p].size() != 0 || port_current[p] != 0)
          idle = 0;
      if (idle)
        break;
      if (cycle > deadline) begin
        fail("task ports did not finish sending");
        break;
      end
      @(clock_tick);
    end
  endtask

  static task automatic report_pending();
    int shown;
    shown = 0;
    foreach (epoch_serials[i]) begin
      int y;
      y = epoch_serials[i];
      if ((!tasks[y].complete || holds_record(y) || (tasks[y].spilled && tasks[y].responses < lines_of(tasks[y].beats))) && shown < 6) begin
        note($sformatf("pending task %0d port %0d beats %0d groups %0d complete %0b spilled %0b written %0d responses %0d read %0d returned %0d start %0d done %b%b%b%b",
                       y, tasks[y].port, tasks[y].beats + 1, tasks[y].groups, tasks[y].complete, tasks[y].spilled,
                       tasks[y].lines_written, tasks[y].responses, tasks[y].lines_read, tasks[y].lines_returned,
                       tasks[y].start_core, tasks[y].done[3], tasks[y].done[2], tasks[y].done[1], tasks[y].done[0]));
        shown++;
      end
    end
    for (int p = 0; p < PORTS; p++)
      if (port_queue[p].size() != 0 || port_current[p] != 0)
        note($sformatf("port %0d still sending task %0d, %0d queued", p, port_current[p], port_queue[p].size()));
  endtask

  // Waits deadline every accepted task is delivered and the ports have been quiet
  static task automatic drain(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (1) begin
      bit quiet;
      if (model_mode) begin
        quiet = 1;
        for (int c = 0; c < CORES; c++)
          if (model_expect[c].size() != 0)
            quiet = 0;
        for (int p = 0; p < PORTS; p++)
          if (port_queue[p].size() != 0 || port_current[p] != 0)
            quiet = 0;
      end else begin
        quiet = epoch_drained();
      end
      if (quiet && l2_pending == 0 && cycle - last_activity > 40)
        break;
      if (cycle > deadline) begin
        fail($sformatf("traffic did not drain in %0d cycles", limit));
        report_pending();
        break;
      end
      @(clock_tick);
    end
  endtask

  static task automatic finish_epoch();
    drain(20000);
    epoch_checker::check_epoch(1);
    check_counters(1);
    check_status();
  endtask

  // Core reset pulse starting off a clock edge
  static task automatic core_reset(real offset_ns, real width_ns);
    #(offset_ns);
    core_reset_n = 1'b0;
    #(width_ns);
    core_reset_n = 1'b1;
    last_reset_release = cycle;
  endtask

  static function automatic bit first_beat_waiting();
    for (int p = 0; p < PORTS; p++)
      if (port_current[p] != 0 && !tasks[port_current[p]].accepted && tasks[port_current[p]].t_present >= 0)
        return 1;
    return 0;
  endfunction

  // Some task port accepts a beat within the load time after a core reset
  static task automatic expect_ports_back();
    longint released;
    longint limit;
    bit     back;
    released = cycle;
    limit = released + longint'($ceil(10.0 * pclk_period_ns / period_ns)) + 8;
    back = 0;
    while (cycle <= limit && !back) begin
      @(clock_tick);
      for (int p = 0; p < PORTS; p++)
        if (port_handshake[p] > released)
          back = 1;
    end
    if (!back)
      fail($sformatf("no task port accepted a beat within 10 pclk periods after the reset released in cycle %0d", released));
  endtask

  // ==========================================================================
  // Workload: throughput and launch latency
  // ==========================================================================

  static int  throughput_tasks [$];
  static real cycles_per_task;
  static int  latency_max;
  static int  latency_count;
  static int  queued_latency_max;

  static function automatic longint launch_done(int serial);
    longint done;
    done = -1;
    for (int c = 0; c < CORES; c++)
      if (tasks[serial].t_done[c] > done)
        done = tasks[serial].t_done[c];
    return done;
  endfunction

  static function automatic void measure_throughput();
    longint finish [$];
    int     low;
    int     high;
    foreach (throughput_tasks[i])
      finish.push_back(launch_done(throughput_tasks[i]));
    finish.sort();
    low = finish.size() / 4;
    high = finish.size() * 9 / 10;
    if (high - low < 100 || finish[low] < 0) begin
      fail("too few workload tasks to measure throughput");
      cycles_per_task = 0.0;
      return;
    end
    cycles_per_task = real'(finish[high] - finish[low]) / real'(high - low);
  endfunction

  // Latency from the last beat to the first transfer, for tasks whose cores
  // were ready and idle when the last beat was accepted
  static function automatic void measure_latency();
    latency_max = 0;
    latency_count = 0;
    queued_latency_max = 0;
    foreach (epoch_serials[i]) begin
      int     y;
      bit     free;
      longint first_transfer;
      int     latency;
      y = epoch_serials[i];
      if (tasks[y].groups == 0 || tasks[y].spilled || tasks[y].start_core < 0)
        continue;
      free = 1;
      first_transfer = -1;
      for (int c = 0; c < CORES; c++) begin
        if (!tasks[y].started[c])
          continue;
        if (first_transfer < 0 || tasks[y].t_start[c] < first_transfer)
          first_transfer = tasks[y].t_start[c];
        if (tasks[y].position[c] > 0) begin
          int previous;
          previous = core_order[c][tasks[y].position[c] - 1];
          if (tasks[previous].t_done[c] > tasks[y].t_complete)
            free = 0;
        end
      end
      latency = int'(first_transfer - tasks[y].t_complete);
      if (free) begin
        latency_count++;
        if (latency > latency_max) begin
          latency_max = latency;
          note($sformatf("latency %0d cycles: task %0d port %0d, %0d beats, %0d groups, last beat in cycle %0d",
                         latency, y, tasks[y].port, tasks[y].beats + 1, tasks[y].groups, tasks[y].t_complete));
        end
      end else if (latency > queued_latency_max) begin
        queued_latency_max = latency;
      end
    end
  endfunction

  static task automatic test_workload();
    int sizes [4] = '{1, 4, 8, 1};
    reg_write(REG_CTRL, 32'h0);
    set_ready(READY_ALWAYS);

    // Sustained four-port load
    for (int i = 0; i < 110; i++)
      for (int p = 0; p < PORTS; p++)
        throughput_tasks.push_back(new_task(p, 3, 8, 0));
    wait_ports_idle(20000);
    drain(20000);
    measure_throughput();

    // Four tasks finishing together, one group each
    for (int round = 0; round < 24; round++) begin
      for (int p = 0; p < PORTS; p++)
        void'(new_task(p, 3, 1, random_range(0, 2)));
      wait_ports_idle(2000);
      drain(2000);
    end

    // One task at a time among chunk writes of the other three ports
    for (int round = 0; round < 24; round++) begin
      int probe;
      probe = round % PORTS;
      for (int p = 0; p < PORTS; p++)
        if (p != probe)
          for (int k = 0; k < 3; k++)
            void'(new_task(p, random_range(0, 15), 0, 0));
      void'(new_task(probe, 3, sizes[round % 4], random_range(1, 8)));
      wait_ports_idle(2000);
      drain(2000);
    end

    finish_epoch();
    measure_latency();
    if (latency_count < 40)
      fail($sformatf("only %0d tasks met the latency conditions", latency_count));
    note($sformatf("%0d tasks measured for latency, queued latency up to %0d cycles", latency_count, queued_latency_max));
    $display("FIGURE cycles_per_task %0.3f", cycles_per_task);
    $display("FIGURE launch_latency_cycles %0d", latency_max);
    $display("FIGURE launch_latency_queued_cycles %0d", queued_latency_max);
  endtask

  // ==========================================================================
  // Random traffic with spill
  // ==========================================================================

  static task automatic test_random_spill();
    reg_write(REG_SPILL_BASE, random32());
    reg_write(REG_WATERMARK, random_range(6, 40));
    reg_write(REG_CTRL, 32'h1);
    check_shadows();
    slow_l2(60, 30);
    randomize_ready();
    for (int p = 0; p < PORTS; p++)
      bubble_percent[p] = 20;
    for (int i = 0; i < 70; i++)
      for (int p = 0; p < PORTS; p++)
        void'(queue_random(p, 12));
    while (1) begin
      bit idle;
      wait_cycles(350);
      idle = 1;
      for (int p = 0; p < PORTS; p++)
        if (port_queue[p].size() != 0)
          idle = 0;
      if (idle)
        break;
      randomize_ready();
      slow_l2(random_range(30, 90), random_range(2, 40));
      reg_write(REG_WATERMARK, random_range(0, 48));
      if (chance(50))
        reg_write(REG_SPILL_BASE, random32());
      check_counters(0);
    end
    set_ready(READY_ALWAYS);
    finish_epoch();
    check_shadows();
  endtask

  // ==========================================================================
  // Launch back-pressure
  // ==========================================================================

  static task automatic test_backpressure();
    reg_write(REG_CTRL, 32'h0);

    // Bursty ready on every core
    set_ready(READY_BURSTY);
    burst_max = 30;
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < PORTS; p++)
        void'(queue_random(p, 6));
    wait_ports_idle(40000);
    set_ready(READY_ALWAYS);
    drain(20000);

    // One core held off: streams started on the others run to their end
    for (int held = 0; held < CORES; held++) begin
      set_ready(READY_ALWAYS);
      ready_mode[held] = READY_NEVER;
      for (int i = 0; i < 10; i++)
        for (int p = 0; p < PORTS; p++)
          void'(new_task(p, random_range(0, 15), random_range(4, 9), random_range(0, 4)));
      repeat (500) begin
        @(clock_tick);
        for (int c = 0; c < CORES; c++) begin
          int waiting;
          if (c == held)
            continue;
          waiting = 0;
          foreach (epoch_serials[i]) begin
            int y;
            y = epoch_serials[i];
            if (tasks[y].complete && !tasks[y].spilled && tasks[y].started[c] && !tasks[y].done[c] && waiting == 0)
              waiting = y;
          end
          if (waiting != 0 && cycle - core_valid_seen[c] > 40)
            fail($sformatf("core %0d starved while core %0d is held off: task %0d (%0d beats, %0d groups) completed in cycle %0d, last valid on core %0d in cycle %0d",
                           c, held, waiting, tasks[waiting].beats + 1, tasks[waiting].groups, tasks[waiting].t_complete, c, core_valid_seen[c]));
        end
      end
      ready_mode[held] = READY_ALWAYS;
      drain(20000);
    end

    // Every core held off deadline ingress stops
    set_ready(READY_NEVER);
    for (int i = 0; i < 30; i++)
      for (int p = 0; p < PORTS; p++)
        void'(queue_random(p, 2));
    wait_cycles(800);
    set_ready(READY_RANDOM, 50);
    wait_ports_idle(40000);
    set_ready(READY_ALWAYS);
    finish_epoch();
  endtask

  // ==========================================================================
  // Core reset in mid-traffic
  // ==========================================================================

  static task automatic test_reset_core();
    logic [31:0] result;
    bit          error;
    longint      waited;

    reg_write(REG_SPILL_BASE, 32'h00_1234);
    reg_write(REG_WATERMARK, 12);
    reg_write(REG_CTRL, 32'h1);
    slow_l2(50, 40);
    set_ready(READY_RANDOM, 70);
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < PORTS; p++)
        void'(new_task(p, random_range(4, 15), random_groups(), random_range(0, 6)));
    wait_cycles(400);

    // Hold AR until a read back waits, then AW and W until a write waits too,
    // since a read back needs write responses that a held AW would stop
    ar_hold = 1;
    waited = 0;

    // l2_arready is registered, so an AR offered in the next two cycles can
    // still be taken and would leave no read waiting
    wait_cycles(2);
    while (!seen_arvalid && waited < 8000) begin
      @(clock_tick);
      waited++;
    end
    aw_hold = 1;
    w_hold = 1;
    waited = 0;
    while (!(seen_awvalid && seen_wvalid && seen_arvalid && task_cut()) && waited < 3000) begin
      @(clock_tick);
      waited++;
    end
    if (!(seen_awvalid && seen_wvalid && seen_arvalid && task_cut()))
      fail("AW, W and AR outstanding with a task in mid-payload never happened before the core reset");
    note($sformatf("core reset with AW %0b W %0b AR %0b outstanding, %0d L2 transactions open", seen_awvalid, seen_wvalid, seen_arvalid, l2_pending));

    // Short reset, then an APB access and task beats in the first cycle after it
    @(clock_tick);
    core_reset(0.3 * period_ns, 4.0 * period_ns);
    aw_hold = 0;
    w_hold = 0;
    ar_hold = 0;
    fork
      begin
        register_agent::access(0, REG_TASKS_ACCEPTED, 0, result, error);
        if (error ? result != 0 : result > counts[COUNT_ACCEPTED])
          fail($sformatf("counter read right after the core reset gave %0d, pslverr %0b", result, error));
      end
      expect_ports_back();
    join

    // Long reset: accesses needing the core domain fail at once
    wait_cycles(600);
    @(clock_tick);
    #(0.4 * period_ns);
    core_reset_n = 1'b0;
    repeat (5)
      @(pclk_tick);
    register_agent::access(0, REG_GROUPS_LAUNCHED, 0, result, error);
    if (!error || result != 0 || register_agent::access_waits != 0)
      fail($sformatf("counter read during the core reset gave %h, pslverr %0b after %0d waits", result, error, register_agent::access_waits));
    register_agent::access(1, REG_CTRL, ~shadow_ctrl, result, error);
    if (!error || register_agent::access_waits != 0)
      fail($sformatf("CTRL write during the core reset ended with pslverr %0b after %0d waits", error, register_agent::access_waits));
    check_config(REG_WATERMARK, shadow_watermark);
    repeat (3)
      @(pclk_tick);
    #1.7;
    core_reset_n = 1'b1;
    last_reset_release = cycle;
    fork
      begin
        register_agent::access(0, REG_LINES_WRITTEN, 0, result, error);
        if (error ? result != 0 : result > counts[COUNT_WRITTEN])
          fail($sformatf("counter read right after the core reset gave %0d, pslverr %0b", result, error));
      end
      expect_ports_back();
    join
    check_shadows();

    slow_l2(70, 20);
    wait_ports_idle(40000);
    set_ready(READY_ALWAYS);
    finish_epoch();
  endtask

  // A port has sent part of a task's payload
  static function automatic bit task_cut();
    for (int p = 0; p < PORTS; p++)
      if (port_current[p] != 0 && tasks[port_current[p]].accepted && !tasks[port_current[p]].complete)
        return 1;
    return 0;
  endfunction

  // ==========================================================================
  // APB reset in mid-traffic
  // ==========================================================================

  static task automatic apb_reset_pulse(real width_ns);
    longint settle;
    @(pclk_tick);
    #2.1;
    apb_reset_n = 1'b0;
    apb_reset_fall = cycle;
    apb_reset_rise = -1;
    apb_early_access = 0;
    #(width_ns);
    apb_reset_n = 1'b1;
    last_reset_release = cycle;
    apb_reset_rise = cycle;
    settle = cycle + longint'($ceil(10.0 * pclk_period_ns / period_ns)) + 4;
    config_change(FIELD_ENABLE, apb_reset_fall, settle, 0);
    config_change(FIELD_WATERMARK, apb_reset_fall, settle, 256);
    config_change(FIELD_BASE, apb_reset_fall, settle, 0);
    shadow_ctrl = 0;
    shadow_watermark = 32'h100;
    shadow_base = 0;
  endtask

  // A first beat is accepted within 10 pclk periods after presetn rises
  static task automatic expect_first_beat(longint accepted);
    longint limit;
    limit = apb_reset_rise + longint'($ceil(10.0 * pclk_period_ns / period_ns)) + 8;
    while (cycle <= limit && counts[COUNT_ACCEPTED] == accepted)
      @(clock_tick);
    if (counts[COUNT_ACCEPTED] == accepted && first_beat_waiting())
      fail("no first beat accepted within 10 pclk periods after the APB reset");
  endtask

  static task automatic test_reset_apb();
    logic [31:0] result;
    bit          error;
    longint      accepted;
    int          held [PORTS];
    longint      first_grant;

    reg_write(REG_SPILL_BASE, 32'h00_0A11);
    reg_write(REG_WATERMARK, 10);
    reg_write(REG_CTRL, 32'h1);
    slow_l2(60, 40);
    set_ready(READY_RANDOM, 75);
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < PORTS; p++)
        void'(new_task(p, random_range(0, 15), random_groups(), random_range(0, 10)));

    // Spill base rewritten under spilled tasks
    wait_cycles(300);
    reg_write(REG_SPILL_BASE, 32'h00_0B22);
    wait_cycles(300);
    reg_write(REG_SPILL_BASE, 32'h12_3400);
    wait_cycles(200);

    // APB reset, then an access in the first pclk cycle after it
    apb_reset_pulse(25.0);
    accepted = counts[COUNT_ACCEPTED];
    fork
      begin
        register_agent::access(0, REG_WATERMARK, 0, result, error);
        if (error || result != 32'h100)
          fail($sformatf("WATERMARK read right after the APB reset gave %h, pslverr %0b", result, error));
        if (!apb_early_access)
          fail("the WATERMARK read was not set up in the first pclk cycle after the APB reset");
      end
      expect_first_beat(accepted);
    join
    check_shadows();
    check_counters(0);

    // Reset values in force: no spill deadline re-enabled
    wait_cycles(500);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_WATERMARK, 16);
    wait_cycles(400);

    // Write in the first pclk cycle after a second APB reset
    apb_reset_pulse(13.0);
    reg_write(REG_WATERMARK, 6);
    reg_write(REG_CTRL, 32'h1);
    check_config(REG_WATERMARK, 6);
    check_config(REG_SPILL_BASE, 0);
    wait_ports_idle(40000);

    // First beats presented during a third APB reset wait for the reload
    set_ready(READY_ALWAYS);
    drain(20000);
    accepted = counts[COUNT_ACCEPTED];
    fork
      apb_reset_pulse(32.0);
      begin
        @(pclk_tick);
        #3.0;
        wait_cycles(5);
        for (int p = 0; p < PORTS; p++)
          held[p] = new_task(p, random_range(0, 7), random_range(1, 8), 0);
      end
    join
    while (cycle <= apb_reset_open + 1)
      @(clock_tick);
    if (counts[COUNT_ACCEPTED] != accepted || !first_beat_waiting())
      fail("no first beat was held through the APB reset until the reload could land");
    expect_first_beat(accepted);
    wait_ports_idle(40000);
    first_grant = tasks[held[0]].t_grant;
    for (int p = 1; p < PORTS; p++)
      if (tasks[held[p]].t_grant < first_grant)
        first_grant = tasks[held[p]].t_grant;
    note($sformatf("APB reset from cycle %0d to %0d, reload could land after cycle %0d, first held beat accepted in cycle %0d",
                   apb_reset_fall, apb_reset_rise, apb_reset_open, first_grant));
    finish_epoch();
    check_shadows();
  endtask

  // ==========================================================================
  // AXI error responses
  // ==========================================================================

  static task automatic test_axi_errors();
    logic [31:0] result;
    bit          error;

    check_status();
    reg_write(REG_SPILL_BASE, 32'hAB_CDEF);
    reg_write(REG_WATERMARK, 0);
    reg_write(REG_CTRL, 32'h1);
    slow_l2(70, 12);
    b_error_percent = 20;
    r_error_percent = 20;
    set_ready(READY_RANDOM, 80);
    for (int i = 0; i < 25; i++)
      for (int p = 0; p < PORTS; p++)
        void'(new_task(p, random_range(0, 15), random_range(0, 9), random_range(0, 4)));
    wait_ports_idle(40000);
    drain(20000);
    check_counters(1);
    if (axi_errors_total == 0)
      fail("no error responses were given");
    check_status();

    // Writing 0 leaves the flag, writing 1 clears it
    reg_write(REG_STATUS, 32'h0);
    check_status();
    reg_write(REG_STATUS, 32'h1);
    check_status();

    b_error_percent = 0;
    r_error_percent = 0;
    for (int p = 0; p < PORTS; p++)
      void'(new_task(p, random_range(0, 15), random_range(1, 9), 0));
    wait_ports_idle(40000);
    drain(20000);
    check_status();

    b_error_percent = 30;
    r_error_percent = 10;
    for (int i = 0; i < 6; i++)
      for (int p = 0; p < PORTS; p++)
        void'(new_task(p, random_range(0, 15), random_range(1, 9), random_range(0, 4)));
    wait_ports_idle(40000);
    set_ready(READY_ALWAYS);
    finish_epoch();
  endtask

  // ==========================================================================
  // Payload sizes, group counts and watermark limits
  // ==========================================================================

  static task automatic sizes_set(int group_list [8], int count);
    int index;
    index = 0;
    for (int beats = 0; beats < 16; beats++)
      for (int g = 0; g < count; g++) begin
        void'(new_task(index % PORTS, beats, group_list[g], random_range(0, 3)));
        index++;
      end
    wait_ports_idle(40000);
    drain(40000);
  endtask

  static task automatic test_edge_sizes();
    int task_a;
    int task_b;

    set_ready(READY_RANDOM, 85);
    slow_l2(80, 8);

    // Resident with spill disabled
    reg_write(REG_CTRL, 32'h0);
    sizes_set('{0, 1, 2, 3, 4, 5, 8, 255}, 8);

    // Watermark 0: everything spills
    reg_write(REG_WATERMARK, 0);
    reg_write(REG_CTRL, 32'h1);
    sizes_set('{0, 1, 3, 4, 7, 255, 0, 0}, 6);

    // Largest watermark: nothing spills
    reg_write(REG_WATERMARK, 511);
    sizes_set('{0, 1, 4, 255, 0, 0, 0, 0}, 4);

    // Decisions at the watermark with an empty store
    for (int mark = 1; mark <= 4; mark++) begin
      reg_write(REG_WATERMARK, mark);
      for (int needed = mark; needed <= mark + 1 && needed <= 4; needed++) begin
        void'(new_task(mark % PORTS, 4 * needed - 1, 3, 0));
        wait_ports_idle(2000);
        drain(4000);
      end
    end
    epoch_checker::check_epoch(1);

    // Zero-group spilled task whose record is reused at once, with slow responses
    reg_write(REG_WATERMARK, 511);
    set_ready(READY_NEVER);
    for (int i = 0; i < 127; i++)
      void'(new_task(i % PORTS, 0, 1, 0));
    wait_ports_idle(4000);
    wait_cycles(20);
    reg_write(REG_WATERMARK, 0);
    b_delay_low = 150;
    b_delay_high = 200;
    task_a = new_task(0, 1, 0, 0);
    wait_ports_idle(4000);
    task_b = new_task(1, 1, 1, 0);
    while (!tasks[task_b].complete && cycle < tasks[task_a].t_complete + 3000)
      @(clock_tick);
    wait_cycles(20);
    if (!tasks[task_b].complete || !tasks[task_a].spilled || !tasks[task_b].spilled)
      fail("the record reuse case did not run: tasks not accepted or not spilled");
    else begin
      if (tasks[task_a].t_last_response < 0 || tasks[task_b].t_grant <= tasks[task_a].t_last_response)
        fail($sformatf("task %0d was granted in cycle %0d before the write response of task %0d in cycle %0d",
                       task_b, tasks[task_b].t_grant, task_a, tasks[task_a].t_last_response));
      if (tasks[task_a].record != tasks[task_b].record)
        fail($sformatf("the last free record %0d was not granted again at once (got %0d)", tasks[task_a].record, tasks[task_b].record));
    end
    b_delay_low = 0;
    b_delay_high = 8;
    set_ready(READY_ALWAYS);
    finish_epoch();
  endtask

  // ==========================================================================
  // Full store, records and buffers
  // ==========================================================================

  // Spilled tasks of one size read back through a full staging buffer. Each
  // waits for the lines of the task one buffer's worth ahead of it, and its
  // first read burst comes no later than that task's last payload beat is
  // presented at the launch ports. The read address channel is always ready.
  static function automatic void check_staging_reuse(int first, int last);
    int order [$];
    int lines;
    int depth;
    int checked;
    for (int y = first; y < last; y++)
      if (tasks.exists(y) && tasks[y].spilled && tasks[y].groups > 0 && tasks[y].t_first_read >= 0)
        order.push_back(y);
    order.sort() with (tasks[item].t_first_read);
    if (order.size() == 0) begin
      fail("no spilled task was read back in the staging run");
      return;
    end
    lines = lines_of(tasks[order[0]].beats);
    depth = STAGING_LINES / lines;
    checked = 0;
    for (int j = depth; j < order.size(); j++) begin
      int     freeing;
      int     waiting;
      longint freed;
      freeing = order[j - depth];
      waiting = order[j];
      freed = tasks[freeing].t_payload_end;
      if (lines_of(tasks[waiting].beats) != lines || freed < 0)
        continue;

      // Only a task that was written and next in line waits for room alone
      if (tasks[waiting].t_last_response + 8 > freed || tasks[order[j - 1]].t_first_read + lines + 8 > freed)
        continue;
      checked++;
      if (tasks[waiting].t_first_read > freed)
        fail($sformatf("task %0d waiting for staging room issued its first read in cycle %0d, after the last payload beat of task %0d, which frees the room, in cycle %0d",
                       waiting, tasks[waiting].t_first_read, freeing, freed));
    end
    note($sformatf("%0d read backs waited for staging room freed by a launch", checked));
    if (checked < 8)
      fail($sformatf("only %0d read backs waited for staging room", checked));
  endfunction

  static task automatic test_full_store();
    longint accepted;
    longint beats_before;
    longint reads_before;
    longint last_accept;
    int     first_staged;
    int     first_small;

    reg_write(REG_CTRL, 32'h0);

    // Every chunk in use
    set_ready(READY_NEVER);
    accepted = counts[COUNT_ACCEPTED];
    for (int i = 0; i < 20; i++)
      for (int p = 0; p < PORTS; p++)
        void'(new_task(p, 15, 8, 0));
    wait_cycles(800);
    if (counts[COUNT_ACCEPTED] - accepted != store_chunks / 4)
      fail($sformatf("%0d four-chunk tasks accepted with the launch ports stalled, the store holds %0d", counts[COUNT_ACCEPTED] - accepted, store_chunks / 4));
    set_ready(READY_ALWAYS);
    wait_ports_idle(20000);
    drain(20000);

    // Every record in use
    set_ready(READY_NEVER);
    accepted = counts[COUNT_ACCEPTED];
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < PORTS; p++)
        void'(new_task(p, 0, 1, 0));
    wait_cycles(600);
    if (counts[COUNT_ACCEPTED] - accepted != RECORDS)
      fail($sformatf("%0d one-beat tasks accepted with the launch ports stalled, there are %0d records", counts[COUNT_ACCEPTED] - accepted, RECORDS));
    set_ready(READY_ALWAYS);
    wait_ports_idle(20000);
    drain(20000);

    // Write-combining buffer full behind a stalled W channel
    reg_write(REG_WATERMARK, 0);
    reg_write(REG_CTRL, 32'h1);
    aw_hold = 1;
    w_hold = 1;
    beats_before = 0;
    foreach (epoch_serials[i])
      for (int k = 0; k < 16; k++)
        if (tasks[epoch_serials[i]].t_beat_accept[k] >= 0)
          beats_before++;
    for (int i = 0; i < 4; i++)
      for (int p = 0; p < PORTS; p++)
        void'(new_task(p, 15, 4, 0));
    wait_cycles(500);
    last_accept = 0;
    for (int p = 0; p < PORTS; p++)
      if (port_handshake[p] > last_accept)
        last_accept = port_handshake[p];
    begin
      longint beats_now;
      beats_now = 0;
      foreach (epoch_serials[i])
        for (int k = 0; k < 16; k++)
          if (tasks[epoch_serials[i]].t_beat_accept[k] >= 0)
            beats_now++;
      note($sformatf("%0d spilled beats taken behind a stalled W channel", beats_now - beats_before));
      if (beats_now - beats_before > 128 + 4)
        fail($sformatf("%0d spilled beats taken behind a stalled W channel, the buffer holds 128", beats_now - beats_before));
      if (beats_now - beats_before < 64)
        fail($sformatf("only %0d spilled beats taken behind a stalled W channel", beats_now - beats_before));
    end
    if (cycle - last_accept < 200)
      fail("task ports still take spilled beats with the write-combining buffer full");
    aw_hold = 0;
    w_hold = 0;
    wait_ports_idle(20000);
    drain(20000);

    // Staging buffer full behind stalled launch ports
    set_ready(READY_NEVER);
    ar_ready_percent = 100;
    reads_before = reads_accepted;
    first_staged = next_serial;
    for (int i = 0; i < 6; i++)
      for (int p = 0; p < PORTS; p++)
        void'(new_task(p, 15, 4, 0));
    wait_cycles(1500);
    note($sformatf("%0d lines read back with the launch ports stalled", reads_accepted - reads_before));
    if (reads_accepted - reads_before > STAGING_LINES)
      fail($sformatf("%0d lines read back with the launch ports stalled, staging holds %0d", reads_accepted - reads_before, STAGING_LINES));
    if (reads_accepted - reads_before < STAGING_LINES / 2)
      fail($sformatf("only %0d lines read back with the launch ports stalled", reads_accepted - reads_before));
    set_ready(READY_ALWAYS);
    wait_ports_idle(20000);
    drain(20000);
    check_staging_reuse(first_staged, next_serial);

    // One-line spilled tasks piling up behind slow read data
    set_ready(READY_NEVER);
    r_delay_low = 150;
    r_delay_high = 170;
    first_small = next_serial;
    for (int i = 0; i < 10; i++)
      for (int p = 0; p < PORTS; p++)
        void'(new_task(p, random_range(0, 1), random_range(1, 6), 0));
    wait_cycles(900);
    set_ready(READY_ALWAYS);
    wait_ports_idle(20000);
    drain(20000);
    begin
      longint first_return;
      int     ready_count;
      first_return = -1;
      for (int y = first_small; y < next_serial; y++)
        if (tasks[y].t_read_done >= 0 && (first_return < 0 || tasks[y].t_read_done < first_return))
          first_return = tasks[y].t_read_done;
      ready_count = 0;
      for (int y = first_small; y < next_serial; y++)
        if (tasks[y].spilled && tasks[y].t_last_response >= 0 && tasks[y].t_last_response < first_return)
          ready_count++;
      note($sformatf("%0d one-line tasks written back before the first read data returned in cycle %0d", ready_count, first_return));
      if (ready_count < 16)
        fail($sformatf("only %0d one-line tasks waited for read back behind slow read data", ready_count));
    end
    r_delay_low = 2;
    r_delay_high = 8;
    finish_epoch();
  endtask

  // ==========================================================================
  // Spill enable changed in mid-traffic
  // ==========================================================================

  static task automatic test_spill_toggle();
    reg_write(REG_SPILL_BASE, 32'h00_5A5A);
    reg_write(REG_WATERMARK, 8);
    reg_write(REG_CTRL, 32'h1);
    slow_l2(75, 16);
    set_ready(READY_RANDOM, 80);
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < PORTS; p++)
        void'(queue_random(p, 8));
    for (int round = 0; round < 8; round++) begin
      wait_cycles(random_range(120, 260));
      reg_write(REG_CTRL, {31'h0, !shadow_ctrl[0]});
      if (round % 3 == 2)
        reg_write(REG_WATERMARK, random_range(0, 24));
    end
    reg_write(REG_CTRL, 32'h1);
    wait_ports_idle(40000);
    set_ready(READY_ALWAYS);
    finish_epoch();
    check_shadows();
  endtask

  // ==========================================================================
  // Model-generated directed case
  // ==========================================================================

  static task automatic test_model_cases();
    int    file;
    string line;
    int    beats;
    int    groups;
    int    seed;
    int    core;
    int    ordinal;
    int    fields [5];
    int    count;
    model_transfer_t entry;

    reg_write(REG_CTRL, 32'h0);
    set_ready(READY_ALWAYS);
    model_mode = 1;
    garbage_inputs = 1;
    file = $fopen("tests/cases/model_tasks.txt", "r");
    if (file == 0) begin
      fail("tests/cases/model_tasks.txt is missing");
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      count = $sscanf(line, "%d %d %d", beats, groups, seed);
      if (count != 3)
        continue;
      model_serial.push_back(new_task(0, beats, groups, 0, seed));
    end
    $fclose(file);

    file = $fopen("tests/cases/model_expect.txt", "r");
    if (file == 0) begin
      fail("tests/cases/model_expect.txt is missing");
      return;
    end
    count = 0;
    while ($fgets(line, file)) begin
      int read;
      if (line.len() == 0 || line[0] == "#")
        continue;
      read = $sscanf(line, "%d %d %d %d %d %d %d", core, ordinal, fields[0], fields[1], fields[2], fields[3], fields[4]);
      if (read != 7)
        continue;
      if (core < 0 || core >= CORES || ordinal < 0 || ordinal >= model_serial.size()) begin
        fail($sformatf("model_expect.txt line names core %0d task %0d", core, ordinal));
        continue;
      end
      entry.ordinal = ordinal;
      entry.beat_valid = fields[0] != 0;
      entry.beat = fields[1];
      entry.group_valid = fields[2] != 0;
      entry.group = fields[3];
      entry.last = fields[4] != 0;
      model_expect[core].push_back(entry);
      count++;
    end
    $fclose(file);
    if (model_serial.size() == 0 || count == 0) begin
      fail("the model case files hold no tasks or no transfers");
      return;
    end
    note($sformatf("%0d model tasks, %0d expected transfers", model_serial.size(), count));

    wait_ports_idle(40000);
    drain(40000);
    for (int c = 0; c < CORES; c++)
      if (model_expect[c].size() != 0)
        fail($sformatf("core %0d missed %0d expected transfers", c, model_expect[c].size()));
    check_counter(REG_TASKS_ACCEPTED, COUNT_ACCEPTED, 1);
    check_counter(REG_GROUPS_LAUNCHED, COUNT_GROUPS, 1);
    check_counter(REG_TASKS_SPILLED, COUNT_SPILLED, 1);
  endtask

  // ==========================================================================
  // A large_task task among small ones with the store full
  // ==========================================================================

  static task automatic test_fairness();
    int     large_task;
    longint presented;
    int     others;

    reg_write(REG_CTRL, 32'h0);
    set_ready(READY_NEVER);
    for (int i = 0; i < 32; i++)
      for (int p = 0; p < PORTS; p++)
        void'(new_task(p, 7, 8, 0));
    wait_ports_idle(4000);
    wait_cycles(20);

    large_task = new_task(0, 15, 8, 0);
    for (int i = 0; i < 20; i++)
      for (int p = 1; p < PORTS; p++)
        void'(new_task(p, 7, 8, 0));
    wait_cycles(50);
    if (tasks[large_task].accepted)
      fail("the large_task task was accepted with every chunk in use");
    presented = tasks[large_task].t_present;
    set_ready(READY_RANDOM, 60);
    while (!tasks[large_task].accepted && cycle < presented + 6000)
      @(clock_tick);
    if (!tasks[large_task].accepted)
      fail("the four-chunk task on port 0 was never granted while small tasks were");
    else begin
      others = 0;
      foreach (epoch_serials[i]) begin
        int y;
        y = epoch_serials[i];
        if (tasks[y].port != 0 && tasks[y].t_grant > presented && tasks[y].t_grant < tasks[large_task].t_grant)
          others++;
      end
      note($sformatf("the four-chunk task waited %0d cycles, %0d other grants before it", tasks[large_task].t_grant - presented, others));
      if (others > 3)
        fail($sformatf("%0d tasks of other ports were granted while the four-chunk task waited", others));
    end
    wait_ports_idle(40000);
    set_ready(READY_ALWAYS);
    finish_epoch();
  endtask

  // ==========================================================================
  // Core reset shorter than a pclk period
  // ==========================================================================

  static task automatic test_short_reset();
    reg_write(REG_SPILL_BASE, 32'h00_0777);
    reg_write(REG_WATERMARK, 16);
    reg_write(REG_CTRL, 32'h1);
    slow_l2(70, 20);
    set_ready(READY_RANDOM, 80);
    for (int i = 0; i < 45; i++)
      for (int p = 0; p < PORTS; p++)
        void'(queue_random(p, 6));

    // Between two pclk edges
    wait_cycles(300);
    @(pclk_tick);
    core_reset(1.0, 3.5);
    expect_ports_back();

    // Shorter than a clk period, inside one cycle
    wait_cycles(300);
    @(clock_tick);
    core_reset(0.3 * period_ns, 0.4);
    expect_ports_back();

    // Just under a pclk period, from right after an edge
    wait_cycles(300);
    @(pclk_tick);
    core_reset(0.5, 9.0);
    expect_ports_back();

    wait_ports_idle(40000);
    set_ready(READY_ALWAYS);
    finish_epoch();
    check_shadows();
  endtask

  // ==========================================================================
  // Release timing and launch latency
  // ==========================================================================

  static function automatic void verdict(string name, bit pass, string figures);
    if (pass) begin
      $display("PASS %s: %s", name, figures);
    end else begin
      $display("FAIL %s: %s", name, figures);
      fail($sformatf("%s: %s", name, figures));
    end
  endfunction

  // Returns in the second half of a cycle, with cycle holding its number,
  // so that a handshake at its end can be foreseen and acted on
  static task automatic mid_cycle();
    @(clock_tick);
    #(0.6 * period_ns);
  endtask

  static task automatic until_cycle(longint target);
    while (cycle < target)
      mid_cycle();
  endtask

  // First beat presented in cycle when, on an idle port
  static task automatic present_at(int port, int beats, int groups, longint when, output int serial);
    until_cycle(when - 1);
    if (cycle != when - 1 || port_current[port] != 0 || port_queue[port].size() != 0)
      fail($sformatf("port %0d cannot present a first beat in cycle %0d (cycle %0d, port busy %0b)",
                     port, when, cycle, port_current[port] != 0));
    serial = new_task(port, beats, groups, 0);
  endtask

  // launchN_ready high from cycle when on, for the cores in the mask
  static task automatic ready_from(bit [CORES-1:0] cores, longint when);
    until_cycle(when - 1);
    for (int c = 0; c < CORES; c++)
      if (cores[c])
        ready_mode[c] = READY_ALWAYS;
  endtask

  // Returns in the cycle at whose end the last beat of the task is accepted
  static task automatic until_last_beat(int serial, longint limit);
    int port;
    int last;
    port = tasks[serial].port;
    last = tasks[serial].beats;
    while (cycle < limit && !(port_current[port] == serial && (last == 0 || tasks[serial].t_beat_accept[last - 1] >= 0)
                              && tasks[serial].t_beat_accept[last] < 0 && task_valid_now[port] && task_ready_now[port]))
      mid_cycle();
  endtask

  static task automatic wait_accepted(int serial, longint limit);
    while (!tasks[serial].accepted && cycle < limit)
      @(clock_tick);
  endtask

  // Resident one-group tasks holding the given number of chunks
  static task automatic fill_store(int chunks);
    int ports [3] = '{0, 1, 3};
    int index;
    index = 0;
    while (chunks > 0) begin
      int size;
      size = (chunks >= 4) ? 4 : chunks;
      void'(new_task(ports[index % 3], 4 * size - 1, 1, 0));
      chunks -= size;
      index++;
    end
    wait_ports_idle(4000);
    wait_cycles(20);
  endtask

  static function automatic int held_chunks();
    int total;
    total = 0;
    foreach (epoch_serials[i])
      if (!tasks[epoch_serials[i]].spilled && epoch_checker::release_cycle(epoch_serials[i]) >= cycle)
        total += chunks_needed(tasks[epoch_serials[i]].beats);
    return total;
  endfunction

  static function automatic int held_records();
    int total;
    total = 0;
    foreach (epoch_serials[i])
      if (epoch_checker::release_cycle(epoch_serials[i]) >= cycle)
        total++;
    return total;
  endfunction

  // Core reset between cases, then the configuration load
  static task automatic next_case();
    @(clock_tick);
    core_reset(0.3 * period_ns, 3.0 * period_ns);
    wait_cycles(120);
    set_ready(READY_ALWAYS);
    b_delay_low = 1;
    b_delay_high = 4;
    r_delay_low = 2;
    r_delay_high = 8;
  endtask

  // Launched tasks released together with every chunk in use. One-beat,
  // one-group tasks head the streams of cores 0 up to count - 1 behind held
  // launch ports, and their ports take one transfer each in cycle L. The
  // probe's first beat is presented in cycle L + 1, or waits from before L.
  static task automatic launch_release(string name, int count, int probe_beats, bit waiting, bit spill);
    int     heads [$];
    int     probe;
    longint released;
    longint expected;
    bit     setup;
    string  how;
    string  figures;

    reg_write(REG_WATERMARK, store_chunks);
    reg_write(REG_CTRL, {31'h0, spill});
    set_ready(READY_NEVER);
    for (int i = 0; i < count; i++)
      heads.push_back(new_task(0, 0, 1, 0));
    wait_ports_idle(2000);
    fill_store(store_chunks - count);
    setup = held_chunks() == store_chunks;

    if (waiting) begin
      probe = new_task(2, probe_beats - 1, 1, 0);
      wait_cycles(30);
      setup &= tasks[probe].t_present >= 0 && !tasks[probe].accepted;
    end
    mid_cycle();
    released = cycle + 2;
    ready_from((1 << count) - 1, released);
    if (!waiting)
      present_at(2, probe_beats - 1, 1, released + 1, probe);
    wait_accepted(probe, released + 60);

    foreach (heads[i])
      setup &= tasks[heads[i]].t_done[i] == released;
    if (!waiting)
      setup &= tasks[probe].t_present == released + 1;
    expected = released + ((probe_beats == 1) ? 5 : 4);
    set_ready(READY_ALWAYS);
    finish_epoch();

    how = waiting ? "waiting since" : "presented in";
    if (spill)
      how = tasks[probe].spilled ? {"spilled, ", how} : {"resident, ", how};
    if (!tasks[probe].accepted)
      figures = $sformatf("%0d tasks released in cycle L = %0d, probe of %0d beats not accepted by L + 60",
                          count, released, probe_beats);
    else
      figures = $sformatf("%0d tasks released in cycle L = %0d, probe of %0d beats (%s cycle %0d) accepted in L + %0d (expected L + %0d)",
                          count, released, probe_beats, how, tasks[probe].t_present,
                          tasks[probe].t_grant - released, expected - released);
    if (!setup)
      figures = {"setup not reached: ", figures};
    verdict(name, setup && tasks[probe].accepted && tasks[probe].t_grant == expected && !tasks[probe].spilled, figures);
  endtask

  // Resident task without groups released by its last beat, in cycle A,
  // with every chunk in use
  static task automatic release_resident_no_groups();
    int     quiet;
    int     probe;
    longint released;
    longint limit;
    bit     setup;
    string  figures;

    reg_write(REG_CTRL, 32'h0);
    set_ready(READY_NEVER);
    fill_store(store_chunks - 1);
    quiet = new_task(2, 3, 0, 0);
    until_last_beat(quiet, cycle + 400);
    released = cycle;
    setup = held_chunks() == store_chunks;
    probe = new_task(1, 3, 1, 0);
    wait_accepted(probe, released + 60);

    setup &= tasks[quiet].t_complete == released && tasks[probe].t_present == released + 1;
    set_ready(READY_ALWAYS);
    finish_epoch();

    if (!tasks[probe].accepted)
      figures = $sformatf("last beat accepted in cycle A = %0d, probe not accepted by A + 60", released);
    else
      figures = $sformatf("last beat accepted in cycle A = %0d, probe presented in cycle %0d, accepted in A + %0d (expected A + 4)",
                          released, tasks[probe].t_present, tasks[probe].t_grant - released);
    if (!setup)
      figures = {"setup not reached: ", figures};
    verdict("release_resident_no_groups", setup && tasks[probe].accepted && tasks[probe].t_grant == released + 4, figures);
  endtask

  // Spilled six-beat task without groups, released by its last write
  // response in cycle B. With the record file full the probe waits for its
  // record; otherwise it must get the lowest record, the one released.
  static task automatic release_spilled_no_groups(string name, bit records_full);
    int     quiet;
    int     probe;
    longint released;
    longint limit;
    longint expected;
    int     record;
    bit     setup;
    string  figures;

    b_delay_low = 20;
    b_delay_high = 20;
    if (records_full) begin
      reg_write(REG_WATERMARK, RECORDS);
      reg_write(REG_CTRL, 32'h1);
      set_ready(READY_NEVER);
      for (int i = 0; i < RECORDS - 1; i++)
        void'(new_task(i % PORTS, 0, 1, 0));
      wait_ports_idle(2000);
    end else begin
      reg_write(REG_WATERMARK, 1);
      reg_write(REG_CTRL, 32'h1);
      set_ready(READY_ALWAYS);
    end
    quiet = new_task(0, 5, 0, 0);
    wait_ports_idle(2000);
    limit = cycle + 400;
    while (cycle < limit && !(tasks[quiet].lines_written == lines_of(tasks[quiet].beats)
                              && tasks[quiet].responses == lines_of(tasks[quiet].beats) - 1 && b_accept_now))
      mid_cycle();
    released = cycle;
    setup = tasks[quiet].spilled && held_records() == (records_full ? RECORDS : 1);
    record = tasks[quiet].record;
    probe = new_task(1, 1, 1, 0);
    wait_accepted(probe, released + 60);

    setup &= tasks[quiet].t_last_response == released && tasks[probe].t_present == released + 1;
    set_ready(READY_ALWAYS);
    finish_epoch();

    expected = released + 4;
    if (!tasks[probe].accepted)
      figures = $sformatf("last write response in cycle B = %0d, probe not accepted by B + 60", released);
    else
      figures = $sformatf("record %0d released by the last write response in cycle B = %0d, probe presented in cycle %0d, accepted in B + %0d with record %0d (expected B + 4, record %0d)",
                          record, released, tasks[probe].t_present, tasks[probe].t_grant - released, tasks[probe].record, record);
    if (!setup)
      figures = {"setup not reached: ", figures};
    verdict(name, setup && tasks[probe].accepted && tasks[probe].t_grant == expected && tasks[probe].record == record, figures);
  endtask

  // Spilled task without groups behind a spilled task waiting for staging
  // room, with every record in use and a resident task waiting for one
  static task automatic release_behind_staging_wait();
    int     staged [$];
    int     blocked;
    int     quiet;
    int     waiting;
    longint released;
    longint limit;
    bit     setup;
    string  figures;

    // Staging buffer full behind held launch ports
    set_ready(READY_NEVER);
    reg_write(REG_WATERMARK, 0);
    reg_write(REG_CTRL, 32'h1);
    for (int i = 0; i < STAGING_LINES / 8; i++)
      staged.push_back(new_task(0, 15, 1, 0));
    wait_ports_idle(4000);
    limit = cycle + 3000;
    while (cycle < limit && tasks[staged[$]].t_read_done < 0)
      @(clock_tick);
    setup = tasks[staged[$]].t_read_done >= 0;

    // 126 records in use
    reg_write(REG_CTRL, 32'h0);
    for (int i = 0; i < RECORDS - 2 - staged.size(); i++)
      void'(new_task(i % PORTS, 0, 1, 0));
    wait_ports_idle(4000);

    // Two spilled tasks with slow write responses, the second without groups
    b_delay_low = 300;
    b_delay_high = 300;
    reg_write(REG_CTRL, 32'h1);
    blocked = new_task(1, 0, 1, 0);
    quiet = new_task(1, 1, 0, 0);
    wait_ports_idle(2000);
    reg_write(REG_CTRL, 32'h0);
    waiting = new_task(2, 1, 1, 0);

    limit = cycle + 1000;
    while (cycle < limit && tasks[quiet].responses < lines_of(tasks[quiet].beats))
      @(clock_tick);
    released = tasks[quiet].t_last_response;
    setup &= released >= 0 && tasks[blocked].spilled && tasks[quiet].spilled && tasks[blocked].t_first_read < 0
             && tasks[waiting].t_present >= 0 && tasks[waiting].t_present < released && !tasks[waiting].accepted
             && held_records() == RECORDS;
    wait_accepted(waiting, released + 60);
    set_ready(READY_ALWAYS);
    finish_epoch();

    if (!tasks[waiting].accepted)
      figures = $sformatf("record %0d released by the last write response in cycle B' = %0d, waiting task never accepted",
                          tasks[quiet].record, released);
    else if (tasks[waiting].t_grant > released + 60)
      figures = $sformatf("record %0d released by the last write response in cycle B' = %0d, waiting task accepted in B' + %0d with record %0d (expected B' + 4), after the read back of record %0d began in B' + %0d",
                          tasks[quiet].record, released, tasks[waiting].t_grant - released, tasks[waiting].record,
                          tasks[blocked].record, tasks[blocked].t_first_read - released);
    else
      figures = $sformatf("record %0d released by the last write response in cycle B' = %0d, waiting task accepted in B' + %0d with record %0d (expected B' + 4, record %0d)",
                          tasks[quiet].record, released, tasks[waiting].t_grant - released, tasks[waiting].record, tasks[quiet].record);
    if (!setup)
      figures = {"setup not reached: ", figures};
    verdict("release_behind_staging_wait", setup && tasks[waiting].accepted && tasks[waiting].t_grant == released + 4
            && tasks[waiting].record == tasks[quiet].record, figures);
  endtask

  // Resident one-beat task on core 2 whose last beat is accepted two cycles
  // after the last R beat of a staged task dealt to cores 0 and 1
  static task automatic latency_behind_staged();
    int     staged;
    int     resident;
    longint first_beat;
    longint limit;
    int     latency;
    bit     setup;
    string  figures;

    reg_write(REG_WATERMARK, 1);
    reg_write(REG_CTRL, 32'h1);
    r_delay_low = 20;
    r_delay_high = 20;
    staged = new_task(0, 15, 2, 0);
    limit = cycle + 600;
    while (cycle < limit && !r_accept_now)
      mid_cycle();
    first_beat = cycle;

    // Sixteen R beats back to back, the last in cycle first_beat + 15
    present_at(1, 0, 1, first_beat + 13, resident);
    limit = cycle + 200;
    while (cycle < limit && !tasks[resident].started[2])
      @(clock_tick);
    set_ready(READY_ALWAYS);
    finish_epoch();

    setup = tasks[staged].spilled && tasks[staged].t_read_done >= 0 && !tasks[resident].spilled
            && tasks[resident].t_complete == tasks[staged].t_read_done + 2 && tasks[resident].start_core == 2;
    latency = int'(tasks[resident].t_start[2] - tasks[resident].t_complete);
    figures = $sformatf("last R beat in cycle R = %0d, last beat in R + %0d, first transfer on launch2 in R + %0d, latency %0d cycles (at most 8)",
                        tasks[staged].t_read_done, tasks[resident].t_complete - tasks[staged].t_read_done,
                        tasks[resident].t_start[2] - tasks[staged].t_read_done, latency);
    if (!setup)
      figures = {"setup not reached: ", figures};
    verdict("latency_behind_staged", setup && tasks[resident].started[2] && latency <= 8, figures);
  endtask

  // Resident one-beat tasks X, Y and Z on ports 1 up are presented together
  // two cycles ahead of the last R beat of staged task S on port 0. S takes
  // the first cores of a fresh dealing chain and each resident the next idle
  // core. X and Y are accepted in R + 2 and R + 3. Z's beat waits for a chunk
  // write slot while the first reads of X and Y go ahead, so it is accepted a
  // few cycles after Y's.
  static task automatic latency_residents_behind_staged(string name, int staged_groups, int count);
    string  letters [3] = '{"X", "Y", "Z"};
    int     staged;
    int     residents [$];
    longint first_beat;
    longint read_done;
    longint limit;
    bit     started;
    bit     met;
    bit     setup;
    string  figures;

    // Each resident needs one chunk and finds one in use for every resident
    // ahead of it, so a watermark equal to their count keeps them all
    // resident. S needs four chunks and spills under it.
    reg_write(REG_WATERMARK, count);
    reg_write(REG_CTRL, 32'h1);
    set_ready(READY_ALWAYS);
    b_delay_low = 4;
    b_delay_high = 4;
    r_delay_low = 20;
    r_delay_high = 20;
    setup = epoch_serials.size() == 0;

    staged = new_task(0, 15, staged_groups, 0);
    limit = cycle + 600;
    while (cycle < limit && !r_accept_now)
      mid_cycle();
    first_beat = cycle;

    // Sixteen R beats back to back, the last in cycle first_beat + 15
    for (int i = 0; i < count; i++) begin
      int serial;
      present_at(i + 1, 0, 1, first_beat + 13, serial);
      residents.push_back(serial);
    end

    limit = cycle + 200;
    started = 0;
    while (cycle < limit && !started) begin
      @(clock_tick);
      started = 1;
      foreach (residents[i])
        started &= tasks[residents[i]].started[staged_groups + i];
    end
    finish_epoch();

    // Case as it arose
    read_done = tasks[staged].t_read_done;
    setup &= tasks[staged].spilled && read_done >= 0 && tasks[staged].start_core == 0;
    foreach (residents[i]) begin
      int serial;
      serial = residents[i];
      setup &= tasks[serial].complete && !tasks[serial].spilled && tasks[serial].start_core == staged_groups + i;
      if (i < 2)
        setup &= tasks[serial].t_complete == read_done + 2 + i;
      else
        setup &= tasks[serial].t_complete > tasks[residents[i - 1]].t_complete;
    end

    // Latency of each resident
    met = 1;
    figures = $sformatf("last R beat of S in cycle R = %0d", read_done);
    foreach (residents[i]) begin
      int serial;
      int core;
      int latency;
      serial = residents[i];
      core = staged_groups + i;
      if (tasks[serial].started[core]) begin
        latency = int'(tasks[serial].t_start[core] - tasks[serial].t_complete);
        met &= latency <= 8;
        figures = {figures, $sformatf("; %s last beat in R + %0d, first transfer on launch%0d in R + %0d, latency %0d cycles",
                                      letters[i], tasks[serial].t_complete - read_done, core,
                                      tasks[serial].t_start[core] - read_done, latency)};
      end else begin
        met = 0;
        figures = {figures, $sformatf("; %s last beat in R + %0d, never launched on launch%0d",
                                      letters[i], tasks[serial].t_complete - read_done, core)};
      end
    end
    figures = {figures, " (at most 8)"};
    if (!setup)
      figures = {"setup not reached: ", figures};
    verdict(name, setup && met, figures);
  endtask

  // One-beat task N dealt to idle core 0 while the waiting first reads of an
  // earlier four-core task M come up at bank group 0 together. Launch ports 1
  // to 3 are held with the last five transfers of L in their FIFOs, so M's
  // first reads there wait for credits, and are raised together in the cycle
  // after N's last beat, which brings M's first reads to group 0 one per
  // cycle from the cycle of N's own.
  static task automatic latency_behind_waiting_streams();
    int     opener;
    int     long_task;
    int     wide;
    int     single;
    longint presented;
    longint raised;
    longint finished;
    longint limit;
    bit     held [CORES];
    int     latency;
    bit     setup;
    string  figures;

    reg_write(REG_CTRL, 32'h0);
    opener = new_task(3, 0, 1, 0);
    drain(2000);
    long_task = new_task(0, 15, 3, 0);
    until_last_beat(long_task, cycle + 400);
    present_at(1, 2, 4, cycle + 1, wide);

    // Cores 1 to 3 stop after 11 transfers of L
    for (int c = 0; c < CORES; c++)
      held[c] = (c == 0);
    limit = cycle + 400;
    while (cycle < limit && !(held[1] && held[2] && held[3])) begin
      mid_cycle();
      for (int c = 1; c < CORES; c++)
        if (!held[c] && tasks[long_task].taken[c] == 10) begin
          ready_mode[c] = READY_NEVER;
          held[c] = 1;
        end
    end

    // N once M has left core 0
    while (cycle < limit && !tasks[wide].done[0])
      mid_cycle();
    mid_cycle();
    presented = cycle + 1;
    present_at(2, 0, 1, presented, single);
    raised = presented + 5;
    ready_from(4'b1110, raised);
    limit = cycle + 200;
    while (cycle < limit && !tasks[single].started[0])
      @(clock_tick);
    finish_epoch();

    finished = tasks[single].t_complete;
    setup = tasks[opener].start_core == 0 && tasks[long_task].start_core == 1 && tasks[wide].start_core == 0
            && tasks[single].start_core == 0 && tasks[wide].done[0] && tasks[wide].t_done[0] <= finished
            && finished == raised - 1;
    for (int c = 1; c < CORES; c++)
      setup &= tasks[wide].t_start[c] > finished && tasks[long_task].t_done[c] > raised;
    latency = int'(tasks[single].t_start[0] - finished);
    figures = $sformatf("last beat in cycle A = %0d, launch ports 1 to 3 ready from A + %0d, first transfer on launch0 in A + %0d (at most A + 8); the earlier task's streams on cores 1 to 3 from A + %0d, %0d, %0d",
                        finished, raised - finished, latency, tasks[wide].t_start[1] - finished,
                        tasks[wide].t_start[2] - finished, tasks[wide].t_start[3] - finished);
    if (!setup)
      figures = {"setup not reached: ", figures};
    verdict("latency_behind_waiting_streams", setup && tasks[single].started[0] && latency <= 8, figures);
  endtask

  static task automatic test_release_latency();
    launch_release("release_one_launch", 1, 4, 0, 0);
    next_case();
    launch_release("release_two_launches", 2, 8, 1, 0);
    next_case();
    launch_release("release_four_launches", 4, 16, 0, 0);
    next_case();
    launch_release("release_four_launches_spill", 4, 16, 0, 1);
    next_case();
    release_resident_no_groups();
    next_case();
    release_spilled_no_groups("release_spilled_no_groups", 1);
    next_case();
    release_spilled_no_groups("release_spilled_record_order", 0);
    next_case();
    release_behind_staging_wait();
    next_case();
    latency_behind_staged();
    next_case();
    latency_residents_behind_staged("latency_two_behind_staged", 2, 2);
    next_case();
    latency_residents_behind_staged("latency_three_behind_staged", 1, 3);
    next_case();
    latency_behind_waiting_streams();
  endtask

  // ==========================================================================
  // Launch latency with three bank groups
  // ==========================================================================

  // Offset from a named cycle
  static function automatic string relative(string name, longint offset);
    if (offset < 0)
      return $sformatf("%s - %0d", name, -offset);
    return $sformatf("%s + %0d", name, offset);
  endfunction

  // Resident one-beat task T is dealt to idle core 2 and its beat accepted in
  // cycle A, two cycles after the last R beat of staged task S, while task W
  // on another port writes a full chunk. The free list gives T chunk 0 and W
  // chunk 3, and with three bank groups T's beat 0 and W's beat 3 both lie in
  // group 0. Task P holds three chunks by withholding its last beat, so that
  // S spills and T and W stay resident under a watermark of 6.
  static task automatic test_three_group_latency();
    int     wide;
    int     partial;
    int     staged;
    int     quiet;
    int     single;
    int     returned;
    int     core;
    int     latency;
    longint presented;
    longint released;
    longint read_done;
    longint accepted;
    longint limit;
    string  missing [$];
    string  figures;

    if (bank_groups != 3) begin
      verdict("three_group_latency", 0, $sformatf("the case needs a build with three bank groups, this one has %0d", bank_groups));
      return;
    end

    reg_write(REG_WATERMARK, 6);
    reg_write(REG_CTRL, 32'h1);
    set_ready(READY_ALWAYS);
    b_delay_low = 4;
    b_delay_high = 4;
    r_delay_low = 20;
    r_delay_high = 20;

    // Q, then P two cycles later without its last beat
    hold_last_beat[3] = 1;
    mid_cycle();
    presented = cycle + 1;
    present_at(1, 3, 64, presented, wide);
    present_at(3, 11, 0, presented + 2, partial);

    // S once Q is released
    limit = cycle + 400;
    while (cycle < limit && epoch_checker::release_cycle(wide) >= cycle)
      mid_cycle();
    released = epoch_checker::release_cycle(wide);
    staged = new_task(0, 15, 2, 0);

    // W follows S's twelfth R beat and T follows W by one cycle. A one-beat
    // task is accepted four cycles after it is presented, so T's beat comes
    // two cycles after the sixteenth R beat when the R beats run back to back.
    returned = 0;
    limit = cycle + 600;
    while (cycle < limit && returned < 12) begin
      mid_cycle();
      if (r_accept_now)
        returned++;
    end
    quiet = new_task(2, 3, 0, 0);
    mid_cycle();
    single = new_task(1, 0, 1, 0);

    limit = cycle + 200;
    while (cycle < limit && !(tasks[single].start_core >= 0 && tasks[quiet].complete))
      @(clock_tick);
    hold_last_beat[3] = 0;
    finish_epoch();

    read_done = tasks[staged].t_read_done;
    accepted = tasks[single].t_complete;
    core = tasks[single].start_core;

    // The case as it arose
    if (tasks[wide].spilled || tasks[wide].start_core != 0 || released < 0)
      missing.push_back("Q not launched resident from core 0");
    if (tasks[partial].spilled || tasks[partial].t_beat_accept[3] <= tasks[wide].t_complete
        || tasks[partial].t_beat_accept[7] < 0 || tasks[partial].t_beat_accept[7] >= released)
      missing.push_back("P's first two chunks not written while Q held its chunk");
    if (!tasks[partial].complete || tasks[partial].t_complete <= tasks[quiet].t_complete
        || (core >= 0 && tasks[partial].t_complete <= tasks[single].t_start[core]))
      missing.push_back("P's last beat not held until T was launched");
    if (!tasks[staged].spilled || tasks[staged].t_present <= released || read_done < 0 || tasks[staged].start_core != 0)
      missing.push_back("S not spilled after Q's release, read back and dealt to cores 0 and 1");
    if (!tasks[single].complete || tasks[single].spilled || core != 2 || accepted != read_done + 2)
      missing.push_back("T not resident, dealt to core 2 and accepted in R + 2");
    if (tasks[wide].t_done[2] < 0 || tasks[wide].t_done[2] >= accepted)
      missing.push_back("core 2 not idle when T's beat was accepted");
    if (!tasks[quiet].complete || tasks[quiet].spilled || tasks[quiet].t_present != tasks[single].t_present - 1
        || tasks[quiet].t_complete <= accepted || tasks[quiet].t_complete > accepted + 8)
      missing.push_back("W not resident, presented one cycle ahead of T and completed in A + 1 to A + 8");

    latency = -1;
    if (core >= 0 && tasks[single].started[core])
      latency = int'(tasks[single].t_start[core] - accepted);
    figures = $sformatf("last R beat of S in cycle R = %0d, S on launch0 and launch1 from %s and %s; W presented in %s, last beat in %s; T presented in %s, accepted in A = %s, first transfer on launch%0d in %s (at most A + 8)",
                        read_done, relative("R", tasks[staged].t_start[0] - read_done), relative("R", tasks[staged].t_start[1] - read_done),
                        relative("R", tasks[quiet].t_present - read_done), relative("A", tasks[quiet].t_complete - accepted),
                        relative("R", tasks[single].t_present - read_done), relative("R", accepted - read_done),
                        core, relative("A", latency));
    if (latency < 0)
      figures = {figures, ", T never launched"};
    else
      $display("FIGURE three_group_launch_latency_cycles %0d", latency);
    if (missing.size() != 0) begin
      string reasons;
      reasons = missing[0];
      for (int i = 1; i < missing.size(); i++)
        reasons = {reasons, "; ", missing[i]};
      figures = {"setup not reached (", reasons, "): ", figures};
    end
    verdict("three_group_latency", missing.size() == 0 && latency >= 0 && latency <= 8, figures);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  static task automatic run(string name, int seed);
    real limit_ns;

    test_name = name;
    seed_random(longint'(seed) * 1000003 + name.len() * 7919 + name[0]);
    for (int p = 0; p < PORTS; p++) begin
      bubble_percent[p] = 0;
      port_current[p] = 0;
      port_handshake[p] = -1;
    end
    for (int c = 0; c < CORES; c++) begin
      ready_mode[c] = READY_ALWAYS;
      ready_percent[c] = 100;
      core_valid_seen[c] = 0;
    end
    last_activity = 0;
    error_count = 0;
    model_mode = 0;
    axi_errors_total = 0;
    errors_at_clear = 0;
    decisions_checked = 0;
    reads_accepted = 0;
    l2_pending = 0;
    for (int r = 0; r < RECORDS; r++)
      record_owner[r] = 0;

    // Both resets, each with a falling edge so that the synchronizers act
    #1.0;
    core_reset_n = 1'b0;
    apb_reset_n = 1'b0;
    #40.3;
    apb_reset_n = 1'b1;
    last_reset_release = cycle;
    #5.1;
    core_reset_n = 1'b1;
    last_reset_release = cycle;
    repeat (6)
      @(pclk_tick);

    limit_ns = 3.0e5;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: no verdict after %0.0f ns", limit_ns));
        $display("BENCH FAIL test=%s: watchdog", name);
        $finish;
      end
    join_none

    note($sformatf("test %s seed %0d, clk period %0.3f ns", name, seed, period_ns));
    check_register_errors();
    check_shadows();
    case (name)
      "workload":            test_workload();
      "random_spill":        test_random_spill();
      "backpressure":        test_backpressure();
      "reset_apb":           test_reset_apb();
      "axi_errors":          test_axi_errors();
      "edge_sizes":          test_edge_sizes();
      "full_store":          test_full_store();
      "spill_toggle":        test_spill_toggle();
      "model_cases":         test_model_cases();
      "fairness":            test_fairness();
      "release_latency":     test_release_latency();
      "three_group_latency": test_three_group_latency();
      "reset_core": begin
        test_reset_core();
        test_short_reset();
      end
      default:           fail($sformatf("unknown test %s", name));
    endcase

    note($sformatf("%0d tasks sent, %0d spill decisions bound by the watermark rule, %0d AXI error responses, %0d core resets",
                   next_serial - 1, decisions_checked, axi_errors_total, reset_count - 1));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s: %0d errors", name, error_count);
    $finish;
  endtask

endclass

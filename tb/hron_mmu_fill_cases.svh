  // FILLS OF ONE SET IN QUICK SUCCESSION
  bit fill_gaps_seen[int];

  function automatic realtime last_beat_of(logic [48:0] group, realtime since);
    foreach (l2_reads[index]) begin
      if (l2_reads[index].group == group && l2_reads[index].taken >= since) return l2_reads[index].last_beat;
    end
    return NEVER;
  endfunction

  // Beats of the held reads go out one a cycle in the order of the schedule, which lists
  // pages, or -1 for a cycle without a beat.
  task automatic send_beats(int batch[$], int schedule[$]);
    foreach (schedule[step]) begin
      at_negedge();
      foreach (batch[index]) u_l2.held_groups[pages[batch[index]].group] = 1;
      if (schedule[step] >= 0) u_l2.held_groups.delete(pages[schedule[step]].group);
    end
    at_negedge();
    u_l2.held_groups.delete();
  endtask

  // Four misses to one empty set, with the last beats of their reads gap cycles apart in
  // fill order, so that their fills ask for the pipeline as far apart. Style 0 sends three
  // beats of every read first and then the last beats, style 1 sends whole reads, and
  // style 2 lets L2 answer at once and spaces the requests instead. Every fill must take an
  // invalid way, so a second pass over the four pages reads nothing from L2.
  task automatic fills_of_one_set(int segment, int set, int gap, int style, bit reverse);
    int batch[$];
    int order[$];
    int schedule[$];
    realtime start;
    string order_text = reverse ? ", reverse order" : "";
    string what = $sformatf("fills of set %h with last beats %0d cycles apart (style %0d%s)", 8'(set), gap, style,
                            order_text);
    for (int number = 0; number < 4; number++) batch.push_back(page_in_set(segment, set, number, 1, 1));
    foreach (batch[index]) begin
      if (batch[index] < 0 || tlb_set(pages[batch[index]].vpn) != 8'(set)) begin
        fail("fills of one set: bench built the pages wrongly");
        return;
      end
      for (int other = 0; other < index; other++) begin
        if (pages[batch[other]].group == pages[batch[index]].group) begin
          fail("fills of one set: two pages share a group");
          return;
        end
      end
    end

    // Requests in a random order take the engines
    order = batch;
    for (int index = 3; index > 0; index--) begin
      int other = random_range(0, index);
      int page = order[index];
      order[index] = order[other];
      order[other] = page;
    end
    l2_in_order(1);
    start = $realtime;
    if (style == 2) begin
      foreach (order[index]) begin
        issue(order[index], LOAD);
        repeat (gap) at_negedge();
      end
    end
    else begin
      foreach (batch[index]) u_l2.held_groups[pages[batch[index]].group] = 1;
      foreach (order[index]) issue(order[index], LOAD);
      foreach (order[index]) wait_reads(pages[order[index]].group, start, 1);
      if (reverse) order.reverse();
      if (style == 0) begin
        foreach (order[index]) repeat (3) schedule.push_back(order[index]);
        foreach (order[index]) begin
          if (index > 0) repeat (gap - 1) schedule.push_back(-1);
          schedule.push_back(order[index]);
        end
      end
      else begin
        foreach (order[index]) begin
          if (index > 0) repeat (gap - 4) schedule.push_back(-1);
          repeat (4) schedule.push_back(order[index]);
        end
      end
      send_beats(batch, schedule);
    end
    wait_quiet();
    l2_in_order(0);

    // Spacing of the last beats at the port
    for (int index = 1; index < 4; index++) begin
      realtime earlier = last_beat_of(pages[order[index - 1]].group, start);
      realtime later = last_beat_of(pages[order[index]].group, start);
      int cycles_apart = int'((later - earlier) / period_ns);
      if (earlier == NEVER || later == NEVER) fail($sformatf("%s: a read was not answered", what));
      else if (style != 2 && cycles_apart != gap)
        fail($sformatf("%s: last beats %0d cycles apart, bench gave them wrongly", what, cycles_apart));
      else fill_gaps_seen[cycles_apart] = 1;
    end

    // Second pass
    start = $realtime;
    foreach (batch[index]) issue(batch[index], LOAD);
    wait_quiet();
    expect_all_hit(batch, start, what);
  endtask

  // Every case takes a set of its own, emptied by one TLB invalidate all.
  task automatic fills_in_quick_succession();
    int segment = add_segment(0, 25, 0, 0, 0, 0);
    int set = random_range(0, 255);
    load_segment(segment);
    mgmt(OP_TLB_INVALIDATE_ALL, 0, '0);
    wait_quiet();

    // No fill is granted during the filter sweep that follows TLB invalidate all
    cycles(300);

    fill_gaps_seen.delete();
    for (int gap = 1; gap <= 8; gap++) begin
      for (int style = 0; style < 3; style++) begin
        for (int reverse = 0; reverse < 2; reverse++) begin
          if (style > 0 && gap < 4) continue;
          if (style == 2 && reverse) continue;
          fills_of_one_set(segment, set, gap, style, reverse);
          set = (set + 1) % 256;
        end
      end
    end
    for (int gap = 1; gap <= 8; gap++) begin
      if (!fill_gaps_seen.exists(gap)) fail($sformatf("fills of one set: no pair of last beats %0d cycles apart", gap));
    end
  endtask

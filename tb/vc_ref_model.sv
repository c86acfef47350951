package vc_ref_pkg;

  int error_count = 0;
  longint cycle = 0;

  function automatic void bench_error(string message);
    error_count++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (error_count == 20) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  // address map
  function automatic logic [29:0] line_of(logic [38:0] address);
    return address[38:9];
  endfunction

  function automatic logic [2:0] bank_of_line(logic [29:0] line);
    logic [2:0] bank;
    bank = 3'b000;
    for (int group = 0; group < 10; group++)
      bank = bank ^ line[3*group +: 3];
    return bank;
  endfunction

  function automatic logic [4:0] set_of_line(logic [29:0] line);
    return line[7:3];
  endfunction

  function automatic logic [29:0] make_line(logic [21:0] tag, logic [4:0] set, logic [2:0] bank);
    logic [29:0] line;
    line = {tag, set, 3'b000};
    line[2:0] = bank ^ bank_of_line(line);
    return line;
  endfunction

  // slice select, one nonzero value per run
  logic [5:0] slice_select = 6'h2B;

  function automatic logic [38:0] element_address(logic [29:0] line, int element);
    return {line, slice_select, 3'(element)};
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] mixed;
    mixed = value;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58476D1CE4E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D049BB133111EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic logic [63:0] initial_value(logic [38:0] address);
    return mix64({25'h0ACE5F1, address});
  endfunction

  typedef struct {
    logic [38:0] address;
    logic [63:0] data;
    int          port;
    int          id;
    longint      accept_edge;
    longint      response_edge;
    int          position;
    bit          dropped;
  } store_record_t;

  typedef struct {
    logic [38:0] address;
    int          port;
    longint      accept_edge;
    longint      response_edge;
    int          source;
  } load_record_t;

  class vc_element;
    logic [63:0] base;
    int stores[$];
    int memory_order[$];
    int loads[$];

    function new(logic [63:0] value);
      base = value;
    endfunction
  endclass

  // a load may return any value the ordering rules allow. A store is ordered
  // before a request if it came earlier on the same port or its response was
  // taken before the request was accepted, and other pairs may go either way.
  // The order of the write-throughs at the memory side then fixes the choice,
  // and check_element holds every load to it
  class vc_ref_model;
    logic [63:0] image[logic [38:0]];
    vc_element elements[logic [38:0]];
    store_record_t stores[$];
    load_record_t loads[$];
    int store_by_data[logic [63:0]];
    longint data_count;
    int epoch_first_store;

    function new();
      data_count = 0;
      epoch_first_store = 0;
    endfunction

    function logic [63:0] memory_value(logic [38:0] address);
      if (image.exists(address))
        return image[address];
      return initial_value(address);
    endfunction

    // memory contents that a directed case names
    function void preset(logic [38:0] address, logic [63:0] value);
      if (elements.exists(address))
        bench_error($sformatf("memory value of 0x%010h set after the slice touched it", address));
      image[address] = value;
    endfunction

    function vc_element element(logic [38:0] address);
      if (!elements.exists(address))
        elements[address] = new(memory_value(address));
      return elements[address];
    endfunction

    function logic [63:0] next_data();
      data_count++;
      return mix64({8'hD5, 56'(data_count)});
    endfunction

    function bit store_before_store(int first, int second);
      return (stores[first].port == stores[second].port && stores[first].accept_edge < stores[second].accept_edge)
          || (stores[first].response_edge >= 0 && stores[first].response_edge < stores[second].accept_edge);
    endfunction

    function bit store_before_load(int index, int port, longint accept_edge);
      return (stores[index].port == port && stores[index].accept_edge < accept_edge)
          || (stores[index].response_edge >= 0 && stores[index].response_edge < accept_edge);
    endfunction

    function bit load_before_load(int first, int second);
      return (loads[first].port == loads[second].port && loads[first].accept_edge < loads[second].accept_edge)
          || (loads[first].response_edge < loads[second].accept_edge);
    endfunction

    function bit superseded(int index, ref int later[$]);
      foreach (later[i])
        if (later[i] != index && store_before_store(index, later[i]))
          return 1;
      return 0;
    endfunction

    function string describe_store(int index);
      return $sformatf("0x%016h (store port %0d id 0x%02h accepted at %0d)",
                       stores[index].data, stores[index].port, stores[index].id, stores[index].accept_edge);
    endfunction

    // stores
    function int store_accept(logic [38:0] address, logic [63:0] data, int port, int id, longint edge_number);
      store_record_t record;
      vc_element state;
      record.address = address;
      record.data = data;
      record.port = port;
      record.id = id;
      record.accept_edge = edge_number;
      record.response_edge = -1;
      record.position = -1;
      record.dropped = 0;
      state = element(address);
      stores.push_back(record);
      state.stores.push_back(stores.size() - 1);
      store_by_data[data] = stores.size() - 1;
      return stores.size() - 1;
    endfunction

    function void store_response(int index, longint edge_number);
      stores[index].response_edge = edge_number;
    endfunction

    // loads
    function string load_response(logic [38:0] address, int port, longint accept_edge, longint response_edge,
                                  logic [63:0] value);
      vc_element state;
      int prior[$];
      int open[$];
      int source;
      string legal;
      load_record_t record;
      state = element(address);
      foreach (state.stores[i]) begin
        int index;
        index = state.stores[i];
        if (store_before_load(index, port, accept_edge))
          prior.push_back(index);
        else if (!(stores[index].port == port && stores[index].accept_edge > accept_edge))
          open.push_back(index);
      end

      source = -2;
      if (prior.size() == 0 && value == state.base)
        source = -1;
      foreach (prior[i])
        if (source == -2 && stores[prior[i]].data == value && !superseded(prior[i], prior))
          source = prior[i];
      foreach (open[i])
        if (source == -2 && stores[open[i]].data == value && !superseded(open[i], prior))
          source = open[i];
      if (source == -2) begin
        legal = "";
        if (prior.size() == 0)
          legal = $sformatf(" 0x%016h (memory)", state.base);
        foreach (prior[i])
          if (!superseded(prior[i], prior))
            legal = {legal, " ", describe_store(prior[i])};
        foreach (open[i])
          if (!superseded(open[i], prior))
            legal = {legal, " ", describe_store(open[i])};
        return $sformatf("returned 0x%016h, legal:%s", value, legal);
      end

      record.address = address;
      record.port = port;
      record.accept_edge = accept_edge;
      record.response_edge = response_edge;
      record.source = source;
      loads.push_back(record);
      state.loads.push_back(loads.size() - 1);
      return "";
    endfunction

    // memory side
    function void memory_store(logic [38:0] address, logic [7:0] id, logic [63:0] data, longint edge_number);
      int index;
      vc_element state;
      if (!store_by_data.exists(data)) begin
        bench_error($sformatf("write-through to 0x%010h with data 0x%016h that no port stored", address, data));
        image[address] = data;
        return;
      end
      index = store_by_data[data];
      if (index < epoch_first_store) begin
        bench_error($sformatf("write-through of %s after the core reset that dropped it", describe_store(index)));
        return;
      end
      if (stores[index].address != address || stores[index].id != int'(id))
        bench_error($sformatf("write-through of %s carries address 0x%010h id 0x%02h, stored to 0x%010h",
                              describe_store(index), address, id, stores[index].address));
      if (stores[index].position >= 0) begin
        bench_error($sformatf("second write-through of %s", describe_store(index)));
        return;
      end
      state = element(stores[index].address);
      foreach (state.stores[i]) begin
        int other;
        other = state.stores[i];
        if (other != index && stores[other].position < 0 && store_before_store(other, index))
          bench_error($sformatf("write-through of %s reached memory before the earlier %s",
                                describe_store(index), describe_store(other)));
      end
      stores[index].position = state.memory_order.size();
      state.memory_order.push_back(index);
      image[stores[index].address] = data;
    endfunction

    function logic [7:0][63:0] line_data(logic [38:0] address);
      logic [7:0][63:0] data;
      for (int element_number = 0; element_number < 8; element_number++)
        data[element_number] = memory_value({address[38:3], 3'(element_number)});
      return data;
    endfunction

    function bit store_written(int index);
      return stores[index].position >= 0;
    endfunction

    function int unwritten_stores();
      int count;
      count = 0;
      for (int index = epoch_first_store; index < stores.size(); index++)
        if (stores[index].position < 0)
          count++;
      return count;
    endfunction

    function int rank_of(int load_index);
      if (loads[load_index].source < 0)
        return -1;
      return stores[loads[load_index].source].position;
    endfunction

    function void check_deferred();
      foreach (elements[address])
        check_element(address, elements[address]);
    endfunction

    function void check_element(logic [38:0] address, vc_element state);
        foreach (state.loads[i]) begin
          int load_index;
          int rank;
          load_index = state.loads[i];
          rank = rank_of(load_index);
          if (loads[load_index].source >= 0 && rank < 0)
            continue;
          foreach (state.stores[j]) begin
            int other;
            other = state.stores[j];
            if (stores[other].position > rank
                && store_before_load(other, loads[load_index].port, loads[load_index].accept_edge))
              bench_error($sformatf("load port %0d of 0x%010h accepted at %0d returned %s, but %s was ordered before it and reached memory later",
                                    loads[load_index].port, address, loads[load_index].accept_edge,
                                    rank < 0 ? "the memory value" : describe_store(loads[load_index].source),
                                    describe_store(other)));
          end
          foreach (state.loads[j]) begin
            int earlier;
            earlier = state.loads[j];
            if (earlier != load_index && load_before_load(earlier, load_index)
                && !(loads[earlier].source >= 0 && rank_of(earlier) < 0) && rank_of(earlier) > rank)
              bench_error($sformatf("load port %0d of 0x%010h accepted at %0d saw an older value than the load port %0d accepted at %0d before it",
                                    loads[load_index].port, address, loads[load_index].accept_edge,
                                    loads[earlier].port, loads[earlier].accept_edge));
          end
        end
        state.loads.delete();
    endfunction

    // a store that reached memory and was answered before every open load was
    // accepted hides all stores ahead of it in memory order, so they are
    // dropped once the loads that saw them are judged
    function void prune(longint oldest_open_edge);
      foreach (elements[address]) begin
        vc_element state;
        int newest;
        bit settled;
        state = elements[address];
        if (state.stores.size() < 8)
          continue;
        settled = 1;
        foreach (state.stores[i])
          if (stores[state.stores[i]].position < 0)
            settled = 0;
        if (!settled)
          continue;
        check_element(address, state);
        newest = -1;
        foreach (state.stores[i]) begin
          int index;
          index = state.stores[i];
          if (stores[index].response_edge >= 0 && stores[index].response_edge < oldest_open_edge
              && (newest < 0 || stores[index].position > stores[newest].position))
            newest = index;
        end
        if (newest >= 0) begin
          int kept[$];
          foreach (state.stores[i])
            if (stores[state.stores[i]].position >= stores[newest].position)
              kept.push_back(state.stores[i]);
          state.stores = kept;
        end
      end
    endfunction

    // a core reset drops what the slice holds, and memory keeps what it took
    function void core_reset();
      check_deferred();
      for (int index = epoch_first_store; index < stores.size(); index++)
        if (stores[index].position < 0)
          stores[index].dropped = 1;
      epoch_first_store = stores.size();
      elements.delete();
    endfunction

    function void final_check();
      for (int index = epoch_first_store; index < stores.size(); index++)
        if (stores[index].position < 0)
          bench_error($sformatf("%s was never written through", describe_store(index)));
      check_deferred();
    endfunction
  endclass

  // ring registers
  localparam logic [7:0] IDENT = 8'h00;
  localparam logic [7:0] CONFIG = 8'h01;
  localparam logic [7:0] SENSOR_CTRL = 8'h02;
  localparam logic [7:0] SENSOR_STATUS = 8'h03;
  localparam logic [7:0] SNAPSHOT_STATUS = 8'h04;
  localparam logic [7:0] LOAD_HITS = 8'h10;
  localparam logic [7:0] LOAD_MISSES = 8'h11;
  localparam logic [7:0] STORE_HITS = 8'h12;
  localparam logic [7:0] STORE_MISSES = 8'h13;
  localparam logic [7:0] MERGES = 8'h14;
  localparam logic [7:0] FORWARDS = 8'h15;
  localparam logic [7:0] REPLAYS = 8'h16;
  localparam logic [7:0] FILLS = 8'h17;

  class vc_ring_model;
    logic [31:0] config_value;
    logic [31:0] sensor_control;

    function new();
      reset();
    endfunction

    function void reset();
      config_value = 32'h0000_0001;
      sensor_control = 32'h0000_0040;
    endfunction

    // sensor, snapshot and counter data follow the core and the sensor, so
    // the test that reads them judges it
    function logic [31:0] access(logic [7:0] address, bit write, logic [31:0] data, output bit known);
      known = 1;
      if (address == IDENT)
        return 32'h5643_0001;
      if (address == CONFIG) begin
        if (write)
          config_value = data & 32'h0000_0003;
        return config_value;
      end
      if (address == SENSOR_CTRL) begin
        if (write)
          sensor_control = data & 32'h0000_007F;
        return sensor_control;
      end
      if (address == SENSOR_STATUS || address == SNAPSHOT_STATUS || (address >= LOAD_HITS && address <= FILLS)) begin
        known = 0;
        return 32'h0;
      end
      return 32'h0;
    endfunction
  endclass

endpackage

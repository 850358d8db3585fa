package iopmp_upset_pkg;

  // every SRAM model registers its instance path here at time 0
  string sram_path[$];

  // a request to flip one stored bit: the model with id upset_id acts once per new upset_serial
  int upset_id = -1;
  int upset_row = 0;
  int upset_bit = 0;
  int upset_serial = 0;

  function automatic int register_sram(string path);
    sram_path.push_back(path);
    return sram_path.size() - 1;
  endfunction

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // the SRAM of one stage of one slice, or -1
  function automatic int find_sram(int slice, int stage);
    string slice_name;
    string stage_name;
    slice_name = $sformatf("u_slice_%0d", slice);
    stage_name = $sformatf("g_stage[%0d]", stage);
    foreach (sram_path[id]) begin
      if (contains(sram_path[id], slice_name) && contains(sram_path[id], stage_name)) begin
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void flip(int slice, int stage, int row, int bit_index);
    upset_id = find_sram(slice, stage);
    upset_row = row;
    upset_bit = bit_index;
    upset_serial++;
  endfunction

endpackage

// Constellation histogram of one polarization. Each lane bins its symbol into
// its own bank of the block's set by read-modify-write on the chain enable;
// the new word is written a cycle after it is formed, and the last three
// words are forwarded to the read. The merge adds a valid
// block's three lane banks into the active copy with saturation and empties
// the banks behind itself. A bank is five RAMs of 4,096 x 4 bits side by
// side, so no read needs a multiplexer across RAMs. Bank words are {tag, count}.
module histogram_plane (
  input  logic              clk,
  input  logic              ce,

  input  logic [2:0]        bin_valid,
  input  logic              bin_set,
  input  logic [2:0]        bin_tag,
  input  logic signed [8:0] z_i [3],
  input  logic signed [8:0] z_q [3],
  output logic [1:0]        binning,

  input  logic              merge_read,
  input  logic              merge_busy,
  input  logic [11:0]       merge_address,
  input  logic              merge_set,
  input  logic [2:0]        merge_tag,
  input  logic              active_copy,
  output logic              merge_saturated,

  input  logic [1:0]        sweep,
  input  logic [11:0]       sweep_address [2],
  input  logic              clear,
  input  logic [11:0]       clear_address,

  input  logic              read,
  input  logic [11:0]       read_address,
  output logic [17:0]       read_data
);

  function automatic logic [5:0] bin(input logic signed [8:0] x);
    logic signed [9:0] shifted;
    shifted = 10'(x) + 10'sd128;
    if (shifted < 0) return 6'd0;
    if (shifted > 10'sd255) return 6'd63;
    return shifted[7:2];
  endfunction

  // Binning stage 0: bin word and read
  logic [11:0] word_in [3];

  always_comb begin
    for (int l = 0; l < 3; l++) word_in[l] = {bin(z_i[l]), bin(z_q[l])};
  end

  logic [2:0]  valid1, valid2;
  logic        set1, set2;
  logic [2:0]  tag1, tag2;
  logic [11:0] word1 [3], word2 [3];

  always_ff @(posedge clk) begin
    if (ce) begin
      valid1 <= bin_valid;
      set1 <= bin_set;
      tag1 <= bin_tag;
      word1 <= word_in;
      valid2 <= valid1;
      set2 <= set1;
      tag2 <= tag1;
      word2 <= word1;
    end
  end

  // Lane banks: set s, lane l
  logic        bank_read [2][3];
  logic [11:0] bank_read_address [2][3];
  logic [17:0] bank_data [2][3];
  logic        bank_write [2][3];
  logic [11:0] bank_write_address [2][3];
  logic [17:0] bank_write_data [2][3];

  // Binning stage 2: the word as read, then the newer words forwarded. Stage 3
  // writes the word that stage 2 formed.
  logic [17:0] read_word [3];
  logic [17:0] new_word [3];
  logic        last_write [3][3];
  logic        last_set [3][3];
  logic [11:0] last_address [3][3];
  logic [17:0] last_word [3][3];

  // The binning and merge pipelines run through a core reset, so their write
  // enables start from their configuration value
  initial begin
    valid1 = '0;
    valid2 = '0;
    for (int k = 0; k < 3; k++)
      for (int l = 0; l < 3; l++) last_write[k][l] = 1'b0;
  end

  // Which of the three words ahead will hold this symbol's bin, found a stage early
  logic [2:0] hit [3];

  always_ff @(posedge clk) begin
    if (ce) begin
      for (int l = 0; l < 3; l++) begin
        read_word[l] <= bank_data[set1][l];
        hit[l][0] <= valid2[l] && set2 == set1 && word2[l] == word1[l];
        hit[l][1] <= last_write[0][l] && last_set[0][l] == set1 && last_address[0][l] == word1[l];
        hit[l][2] <= last_write[1][l] && last_set[1][l] == set1 && last_address[1][l] == word1[l];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      logic [17:0] current;
      current = read_word[l];
      if (hit[l][2]) current = last_word[2][l];
      if (hit[l][1]) current = last_word[1][l];
      if (hit[l][0]) current = last_word[0][l];
      new_word[l] = {tag2, (current[17:15] == tag2) ? current[14:0] + 15'd1 : 15'd1};
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      for (int l = 0; l < 3; l++) begin
        last_write[0][l] <= valid2[l];
        last_set[0][l] <= set2;
        last_address[0][l] <= word2[l];
        last_word[0][l] <= new_word[l];
        for (int k = 1; k < 3; k++) begin
          last_write[k][l] <= last_write[k-1][l];
          last_set[k][l] <= last_set[k-1][l];
          last_address[k][l] <= last_address[k-1][l];
          last_word[k][l] <= last_word[k-1][l];
        end
      end
    end
  end

  // Symbols of set s still on their way to a bank; a sweep of s waits for them
  always_comb begin
    for (int s = 0; s < 2; s++)
      binning[s] = ((valid1 != '0) && set1 == 1'(s)) || ((valid2 != '0) && set2 == 1'(s)) ||
                   ((last_write[0][0] || last_write[0][1] || last_write[0][2]) && last_set[0][0] == 1'(s));
  end

  // Merge: read, sum the lanes, then add and write back
  logic        merge_valid1, merge_valid2, merge_valid3;
  logic [11:0] merge_address1, merge_address2, merge_address3;
  logic [2:0]  merge_tag1, merge_tag2;
  logic        copy1, copy2, copy3;
  logic [17:0] merge_lane [3];
  logic [17:0] merge_total;
  logic [17:0] copy_data [2];

  always_ff @(posedge clk) begin
    merge_valid1 <= merge_read;
    merge_address1 <= merge_address;
    merge_tag1 <= merge_tag;
    copy1 <= active_copy;
    merge_valid2 <= merge_valid1;
    merge_address2 <= merge_address1;
    merge_tag2 <= merge_tag1;
    copy2 <= copy1;
    for (int l = 0; l < 3; l++) merge_lane[l] <= bank_data[merge_set][l];
    merge_total <= copy_data[copy1];
  end

  // Counts of the block's tag: lanes 0 and 1 added, lane 2 alone, then all
  // three with the copy's count
  logic [14:0] counted [3];
  logic [15:0] pair3;
  logic [14:0] single3;
  logic [17:0] merge_total3;
  logic [18:0] merged;
  logic [17:0] merged_word;

  always_comb begin
    for (int l = 0; l < 3; l++) counted[l] = merge_lane[l][17:15] == merge_tag2 ? merge_lane[l][14:0] : 15'd0;
  end

  always_ff @(posedge clk) begin
    merge_valid3 <= merge_valid2;
    merge_address3 <= merge_address2;
    copy3 <= copy2;
    pair3 <= 16'(counted[0]) + 16'(counted[1]);
    single3 <= counted[2];
    merge_total3 <= merge_total;
  end

  logic        merge_valid4;

  initial begin
    merge_valid1 = 1'b0;
    merge_valid2 = 1'b0;
    merge_valid3 = 1'b0;
    merge_valid4 = 1'b0;
  end

  logic [11:0] merge_address4;
  logic        copy4;

  always_comb merged = 19'(merge_total3) + 19'(pair3) + 19'(single3);

  always_ff @(posedge clk) begin
    merge_valid4 <= merge_valid3;
    merge_address4 <= merge_address3;
    copy4 <= copy3;
    merged_word <= merged[18] ? 18'h3ffff : merged[17:0];
    merge_saturated <= merge_valid3 && merged[18];
  end

  // Lane bank ports. Binning, the merge and a sweep never use one set at once.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic merging;
      merging = merge_busy && merge_set == 1'(s);
      for (int l = 0; l < 3; l++) begin
        bank_read[s][l] = merging ? merge_read : ce;
        bank_read_address[s][l] = merging ? merge_address : word_in[l];
        if (last_write[0][l] && last_set[0][l] == 1'(s)) begin
          bank_write[s][l] = ce;
          bank_write_address[s][l] = last_address[0][l];
          bank_write_data[s][l] = last_word[0][l];
        end else begin
          bank_write[s][l] = (merge_valid4 && merge_set == 1'(s)) || sweep[s];
          bank_write_address[s][l] = (merge_valid4 && merge_set == 1'(s)) ? merge_address4 : sweep_address[s];
          bank_write_data[s][l] = '0;
        end
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : sets
    for (genvar l = 0; l < 3; l++) begin : lanes
      histogram_bank bank (
        .clk, .write(bank_write[s][l]), .write_address(bank_write_address[s][l]),
        .write_data(bank_write_data[s][l]),
        .read(bank_read[s][l]), .read_address(bank_read_address[s][l]), .read_data(bank_data[s][l])
      );
    end
  end

  // Cumulative copies: the active one takes the merge, the held one the
  // readout and its clear
  for (genvar c = 0; c < 2; c++) begin : copies
    logic active;

    assign active = active_copy == 1'(c);

    histogram_bank copy (
      .clk,
      .write(active ? merge_valid4 && copy4 == 1'(c) : clear),
      .write_address(active ? merge_address4 : clear_address),
      .write_data(active ? merged_word : 18'd0),
      .read(active ? merge_read : read),
      .read_address(active ? merge_address : read_address),
      .read_data(copy_data[c])
    );
  end

  // Readout of the held copy, two cycles after its address
  always_ff @(posedge clk) read_data <= copy_data[~active_copy];

endmodule

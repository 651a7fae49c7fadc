// Ethernet frames as the bench sends them, with their FCS
package tsn_frame_pkg;

  localparam int PREAMBLE_BYTES = 8;
  localparam int MIN_FRAME = 64;
  localparam int NORMAL_MAX = 1522;
  localparam bit [15:0] ETHERTYPE_TSYNC = 16'h88F7;
  localparam bit [15:0] ETHERTYPE_VLAN = 16'h8100;

  typedef byte unsigned byte_queue_t[$];

  // reflected CRC-32 of IEEE 802.3, bit by bit
  function automatic bit [31:0] crc32(const ref byte unsigned data[$], input int count);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {24'd0, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  class tsn_frame;
    int unsigned id;
    int          ingress;
    byte unsigned data[$];

    // receive-side events, in data byte indices
    int er_first = -1;
    int er_count = 0;
    int stop_clock_at = -1;
    int pause_at = -1;
    real pause_ns;
    int gap = 12;
    int preamble = PREAMBLE_BYTES - 1;

    // filled in by the driver
    realtime t_rx;
    realtime t_sfd;
    longint  cycle_rx;
    bit      sent;
    int      burst = -1;
    int      burst_index;

    // put the FCS over all bytes before it, inverted when asked
    function void append_fcs(bit bad);
      bit [31:0] fcs;
      fcs = crc32(data, data.size());
      if (bad)
        fcs = ~fcs;
      for (int i = 0; i < 4; i++)
        data.push_back(fcs[8*i +: 8]);
    endfunction

    function bit fcs_good();
      bit [31:0] fcs;
      int n;
      n = data.size();
      if (n < 5)
        return 0;
      fcs = crc32(data, n - 4);
      return {data[n-1], data[n-2], data[n-3], data[n-4]} == fcs;
    endfunction

    function bit has_error();
      return !fcs_good() || er_count > 0 || stop_clock_at >= 0;
    endfunction

    function bit [47:0] da();
      return {data[0], data[1], data[2], data[3], data[4], data[5]};
    endfunction

    function bit has_tag();
      return {data[12], data[13]} == ETHERTYPE_VLAN;
    endfunction

    function bit tsync();
      int at;
      at = has_tag() ? 16 : 12;
      return {data[at], data[at+1]} == ETHERTYPE_TSYNC;
    endfunction

    function int correction_at();
      return has_tag() ? 26 : 22;
    endfunction
  endclass

  // frame id in the last four SA bytes, which no unit rewrites
  function automatic int unsigned id_of(const ref byte unsigned data[$]);
    if (data.size() < 12)
      return 0;
    return {data[8], data[9], data[10], data[11]};
  endfunction

  // DA, SA carrying the id, an optional tag, EtherType, a payload made from the id, FCS
  function automatic tsn_frame make_frame(int ingress, int unsigned id, bit [47:0] da, bit has_tag,
                                          bit [2:0] pcp, bit [11:0] vid, bit [15:0] ethertype,
                                          int length, bit bad_fcs = 0);
    tsn_frame f;
    int header;
    bit [31:0] fill;
    f = new();
    f.id = id;
    f.ingress = ingress;
    for (int i = 5; i >= 0; i--)
      f.data.push_back(da[8*i +: 8]);
    f.data.push_back(8'h02);
    f.data.push_back(8'(ingress));
    for (int i = 3; i >= 0; i--)
      f.data.push_back(id[8*i +: 8]);
    if (has_tag) begin
      f.data.push_back(8'h81);
      f.data.push_back(8'h00);
      f.data.push_back({pcp, 1'b0, vid[11:8]});
      f.data.push_back(vid[7:0]);
    end
    f.data.push_back(ethertype[15:8]);
    f.data.push_back(ethertype[7:0]);
    header = f.data.size();

    // payload from a small hash of the id, so that every frame differs
    fill = id * 32'h9E37_79B9 + 32'h1234_5678;
    for (int i = header; i < length - 4; i++) begin
      fill = fill * 32'd1664525 + 32'd1013904223;
      f.data.push_back(fill[31:24]);
    end
    f.append_fcs(bad_fcs);
    return f;
  endfunction

endpackage

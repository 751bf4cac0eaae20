// T-CONT memories
module dba_tcont_mem (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         mp_req,
  output logic         mp_gnt,
  input  logic [3:0]   mp_cfg_ce,
  input  logic [3:0]   mp_cfg_we,
  input  logic [31:0]  mp_cfg_addr,
  input  logic [255:0] mp_cfg_wdata,
  input  logic [3:0]   mp_st_ce,
  input  logic [3:0]   mp_st_we,
  input  logic [31:0]  mp_st_addr,
  input  logic [255:0] mp_st_wdata,
  input  logic         mp_bt_ce,
  input  logic         mp_bt_we,
  input  logic [7:0]   mp_bt_addr,
  input  logic [31:0]  mp_bt_wdata,

  input  logic         ms_req,
  output logic         ms_gnt,
  input  logic [3:0]   ms_cfg_ce,
  input  logic [3:0]   ms_cfg_we,
  input  logic [31:0]  ms_cfg_addr,
  input  logic [255:0] ms_cfg_wdata,
  input  logic [3:0]   ms_st_ce,
  input  logic [3:0]   ms_st_we,
  input  logic [31:0]  ms_st_addr,
  input  logic [255:0] ms_st_wdata,
  input  logic         ms_bt_ce,
  input  logic         ms_bt_we,
  input  logic [7:0]   ms_bt_addr,
  input  logic [31:0]  ms_bt_wdata,

  input  logic         ma_req,
  output logic         ma_gnt,
  input  logic [3:0]   ma_cfg_ce,
  input  logic [3:0]   ma_cfg_we,
  input  logic [31:0]  ma_cfg_addr,
  input  logic [255:0] ma_cfg_wdata,
  input  logic [3:0]   ma_st_ce,
  input  logic [3:0]   ma_st_we,
  input  logic [31:0]  ma_st_addr,
  input  logic [255:0] ma_st_wdata,
  input  logic         ma_bt_ce,
  input  logic         ma_bt_we,
  input  logic [7:0]   ma_bt_addr,
  input  logic [31:0]  ma_bt_wdata,

  input  logic         mi_req,
  output logic         mi_gnt,
  input  logic [3:0]   mi_cfg_ce,
  input  logic [3:0]   mi_cfg_we,
  input  logic [31:0]  mi_cfg_addr,
  input  logic [255:0] mi_cfg_wdata,
  input  logic [3:0]   mi_st_ce,
  input  logic [3:0]   mi_st_we,
  input  logic [31:0]  mi_st_addr,
  input  logic [255:0] mi_st_wdata,
  input  logic         mi_bt_ce,
  input  logic         mi_bt_we,
  input  logic [7:0]   mi_bt_addr,
  input  logic [31:0]  mi_bt_wdata,

  output logic [255:0] cfg_rdata,
  output logic [255:0] st_rdata,
  output logic [31:0]  bt_rdata,
  output logic         init_done
);

  logic [7:0]   clear_addr;
  logic [3:0]   request;
  logic [3:0]   pick;
  logic [3:0]   owner;
  logic         held;
  logic         sel_mp;
  logic         sel_ms;
  logic         sel_ma;
  logic         sel_mi;

  logic [3:0]   cfg_ce;
  logic [3:0]   cfg_we;
  logic [31:0]  cfg_addr;
  logic [255:0] cfg_wdata;
  logic [3:0]   grant_st_ce;
  logic [3:0]   grant_st_we;
  logic [31:0]  grant_st_addr;
  logic [255:0] grant_st_wdata;
  logic [3:0]   st_ce;
  logic [3:0]   st_we;
  logic [31:0]  st_addr;
  logic [255:0] st_wdata;
  logic         bt_ce;
  logic         bt_we;
  logic [7:0]   bt_addr;
  logic [31:0]  bt_wdata;

  // Clear the state banks after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_addr <= 8'd0;
      init_done  <= 1'b0;
    end else if (!init_done) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hFF)
        init_done <= 1'b1;
    end
  end

  // Fixed priority among free requests
  assign request = {mp_req, ms_req, ma_req, mi_req};

  always_comb begin
    pick = 4'b0000;
    if (request[3])
      pick = 4'b1000;
    else if (request[2])
      pick = 4'b0100;
    else if (request[1])
      pick = 4'b0010;
    else if (request[0])
      pick = 4'b0001;
  end

  // Keep the grant while its request stays high
  assign held = |(owner & request);

  always_ff @(posedge clk) begin
    if (!rst_n)
      owner <= 4'b0000;
    else if (!held)
      owner <= init_done ? pick : 4'b0000;
  end

  assign sel_mp = owner[3];
  assign sel_ms = owner[2];
  assign sel_ma = owner[1];
  assign sel_mi = owner[0];

  assign mp_gnt = sel_mp;
  assign ms_gnt = sel_ms;
  assign ma_gnt = sel_ma;
  assign mi_gnt = sel_mi;

  // Configuration banks from the owner
  assign cfg_ce    = ({4{sel_mp}} & mp_cfg_ce)      | ({4{sel_ms}} & ms_cfg_ce)
                   | ({4{sel_ma}} & ma_cfg_ce)      | ({4{sel_mi}} & mi_cfg_ce);
  assign cfg_we    = ({4{sel_mp}} & mp_cfg_we)      | ({4{sel_ms}} & ms_cfg_we)
                   | ({4{sel_ma}} & ma_cfg_we)      | ({4{sel_mi}} & mi_cfg_we);
  assign cfg_addr  = ({32{sel_mp}} & mp_cfg_addr)   | ({32{sel_ms}} & ms_cfg_addr)
                   | ({32{sel_ma}} & ma_cfg_addr)   | ({32{sel_mi}} & mi_cfg_addr);
  assign cfg_wdata = ({256{sel_mp}} & mp_cfg_wdata) | ({256{sel_ms}} & ms_cfg_wdata)
                   | ({256{sel_ma}} & ma_cfg_wdata) | ({256{sel_mi}} & mi_cfg_wdata);

  // State banks from the owner
  assign grant_st_ce    = ({4{sel_mp}} & mp_st_ce)      | ({4{sel_ms}} & ms_st_ce)
                        | ({4{sel_ma}} & ma_st_ce)      | ({4{sel_mi}} & mi_st_ce);
  assign grant_st_we    = ({4{sel_mp}} & mp_st_we)      | ({4{sel_ms}} & ms_st_we)
                        | ({4{sel_ma}} & ma_st_we)      | ({4{sel_mi}} & mi_st_we);
  assign grant_st_addr  = ({32{sel_mp}} & mp_st_addr)   | ({32{sel_ms}} & ms_st_addr)
                        | ({32{sel_ma}} & ma_st_addr)   | ({32{sel_mi}} & mi_st_addr);
  assign grant_st_wdata = ({256{sel_mp}} & mp_st_wdata) | ({256{sel_ms}} & ms_st_wdata)
                        | ({256{sel_ma}} & ma_st_wdata) | ({256{sel_mi}} & mi_st_wdata);

  // Write zeros while clearing
  // No client is granted before init_done, so the state data from the mux is
  // already zero and only the enables and the address are forced.
  assign st_ce    = init_done ? grant_st_ce   : 4'hF;
  assign st_we    = init_done ? grant_st_we   : 4'hF;
  assign st_addr  = init_done ? grant_st_addr : {4{clear_addr}};
  assign st_wdata = grant_st_wdata;

  // Burst table from the owner
  assign bt_ce    = (sel_mp & mp_bt_ce)             | (sel_ms & ms_bt_ce)
                  | (sel_ma & ma_bt_ce)             | (sel_mi & mi_bt_ce);
  assign bt_we    = (sel_mp & mp_bt_we)             | (sel_ms & ms_bt_we)
                  | (sel_ma & ma_bt_we)             | (sel_mi & mi_bt_we);
  assign bt_addr  = ({8{sel_mp}} & mp_bt_addr)      | ({8{sel_ms}} & ms_bt_addr)
                  | ({8{sel_ma}} & ma_bt_addr)      | ({8{sel_mi}} & mi_bt_addr);
  assign bt_wdata = ({32{sel_mp}} & mp_bt_wdata)    | ({32{sel_ms}} & ms_bt_wdata)
                  | ({32{sel_ma}} & ma_bt_wdata)    | ({32{sel_mi}} & mi_bt_wdata);

  // Configuration banks
  dba_sram_256x64 u_cfg0 (
    .clk   (clk),
    .ce    (cfg_ce[0]),
    .we    (cfg_we[0]),
    .addr  (cfg_addr[7:0]),
    .wdata (cfg_wdata[63:0]),
    .rdata (cfg_rdata[63:0])
  );

  dba_sram_256x64 u_cfg1 (
    .clk   (clk),
    .ce    (cfg_ce[1]),
    .we    (cfg_we[1]),
    .addr  (cfg_addr[15:8]),
    .wdata (cfg_wdata[127:64]),
    .rdata (cfg_rdata[127:64])
  );

  dba_sram_256x64 u_cfg2 (
    .clk   (clk),
    .ce    (cfg_ce[2]),
    .we    (cfg_we[2]),
    .addr  (cfg_addr[23:16]),
    .wdata (cfg_wdata[191:128]),
    .rdata (cfg_rdata[191:128])
  );

  dba_sram_256x64 u_cfg3 (
    .clk   (clk),
    .ce    (cfg_ce[3]),
    .we    (cfg_we[3]),
    .addr  (cfg_addr[31:24]),
    .wdata (cfg_wdata[255:192]),
    .rdata (cfg_rdata[255:192])
  );

  // State banks
  dba_sram_256x64 u_state0 (
    .clk   (clk),
    .ce    (st_ce[0]),
    .we    (st_we[0]),
    .addr  (st_addr[7:0]),
    .wdata (st_wdata[63:0]),
    .rdata (st_rdata[63:0])
  );

  dba_sram_256x64 u_state1 (
    .clk   (clk),
    .ce    (st_ce[1]),
    .we    (st_we[1]),
    .addr  (st_addr[15:8]),
    .wdata (st_wdata[127:64]),
    .rdata (st_rdata[127:64])
  );

  dba_sram_256x64 u_state2 (
    .clk   (clk),
    .ce    (st_ce[2]),
    .we    (st_we[2]),
    .addr  (st_addr[23:16]),
    .wdata (st_wdata[191:128]),
    .rdata (st_rdata[191:128])
  );

  dba_sram_256x64 u_state3 (
    .clk   (clk),
    .ce    (st_ce[3]),
    .we    (st_we[3]),
    .addr  (st_addr[31:24]),
    .wdata (st_wdata[255:192]),
    .rdata (st_rdata[255:192])
  );

  // Burst table
  dba_sram_256x32 u_burst (
    .clk   (clk),
    .ce    (bt_ce),
    .we    (bt_we),
    .addr  (bt_addr),
    .wdata (bt_wdata),
    .rdata (bt_rdata)
  );

endmodule

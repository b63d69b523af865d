[
  {
    "name": "store",
    "leaves": {
      "seen": "u_regs.u_req_sync.stable",
      "ack": "u_regs.ack",
      "wait": "u_regs.curve_wait",
      "write": "u_apb.req_write"
    },
    "function": "seen and not ack and not wait and write"
  },
  {
    "name": "accept",
    "leaves": {
      "seen": "u_regs.u_req_sync.stable",
      "ack": "u_regs.ack",
      "wait": "u_regs.curve_wait"
    },
    "function": "seen and not ack and not wait"
  },
  {
    "name": "low_half_page",
    "leaves": {
      "a6": "u_apb.req_addr[6]",
      "a7": "u_apb.req_addr[7]",
      "a8": "u_apb.req_addr[8]",
      "a9": "u_apb.req_addr[9]",
      "a10": "u_apb.req_addr[10]",
      "a11": "u_apb.req_addr[11]",
      "a12": "u_apb.req_addr[12]",
      "a13": "u_apb.req_addr[13]",
      "a14": "u_apb.req_addr[14]"
    },
    "function": "not (a6 or a7 or a8 or a9 or a10 or a11 or a12 or a13 or a14)"
  },
  {
    "name": "word_one",
    "leaves": {
      "a2": "u_apb.req_addr[2]",
      "a3": "u_apb.req_addr[3]",
      "a4": "u_apb.req_addr[4]",
      "a5": "u_apb.req_addr[5]",
      "a6": "u_apb.req_addr[6]"
    },
    "function": "a2 and not (a3 or a4 or a5 or a6)"
  },
  {
    "name": "irq_enable_select",
    "leaves": {
      "a2": "u_apb.req_addr[2]",
      "a3": "u_apb.req_addr[3]",
      "a4": "u_apb.req_addr[4]",
      "a5": "u_apb.req_addr[5]",
      "a6": "u_apb.req_addr[6]",
      "a7": "u_apb.req_addr[7]",
      "a8": "u_apb.req_addr[8]",
      "a9": "u_apb.req_addr[9]",
      "a10": "u_apb.req_addr[10]",
      "a11": "u_apb.req_addr[11]",
      "a12": "u_apb.req_addr[12]",
      "a13": "u_apb.req_addr[13]",
      "a14": "u_apb.req_addr[14]"
    },
    "function": "a3 and not (a2 or a4 or a5 or a6 or a7 or a8 or a9 or a10 or a11 or a12 or a13 or a14)"
  },
  {
    "name": "irq_enable_write",
    "polarity": "inverted",
    "leaves": {
      "seen": "u_regs.u_req_sync.stable",
      "ack": "u_regs.ack",
      "wait": "u_regs.curve_wait",
      "write": "u_apb.req_write",
      "a2": "u_apb.req_addr[2]",
      "a3": "u_apb.req_addr[3]",
      "a4": "u_apb.req_addr[4]",
      "a5": "u_apb.req_addr[5]",
      "a6": "u_apb.req_addr[6]",
      "a7": "u_apb.req_addr[7]",
      "a8": "u_apb.req_addr[8]",
      "a9": "u_apb.req_addr[9]",
      "a10": "u_apb.req_addr[10]",
      "a11": "u_apb.req_addr[11]",
      "a12": "u_apb.req_addr[12]",
      "a13": "u_apb.req_addr[13]",
      "a14": "u_apb.req_addr[14]"
    },
    "function": "seen and not ack and not wait and write and a3 and not (a2 or a4 or a5 or a6 or a7 or a8 or a9 or a10 or a11 or a12 or a13 or a14)"
  },
  {
    "name": "frame_start",
    "leaves": {
      "pending": "u_seq.token_pending",
      "enable": "u_regs.cfg_enable",
      "display": "u_pix_up_sync.stable",
      "hold": "u_tex_cache.hold"
    },
    "function": "pending and enable and display and not hold"
  },
  {
    "name": "write_data",
    "leaves": {
      "data": "u_apb.req_wdata[9]"
    },
    "function": "data"
  },
  {
    "name": "write",
    "leaves": {
      "write": "u_apb.req_write"
    },
    "function": "write"
  }
]

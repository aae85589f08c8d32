[
  "+test=workload",
  "+test=reset_core,clear_waiting",
  "+test=reset_half,reset_assert",
  "+test=reset_qtr",
  "+test=reset_min,sync_first",
  "+test=resync",
  "+test=ecc",
  "+test=swap",
  "+test=pacing,credit_order",
  "+test=credits,ring_share",
  "+test=axi",
  "+test=timejump,cut_packet,disable_close"
]

# Classes by register name, first match wins
# Synthesis names some registers after the top-level net that they drive: beat_data is the funnel's
# window, fifo_fill the lanes' fill counts, and m_code_*, done_* and frame_done belong to code_output.
set classes {
  {merger intake and window} {^(u_merge_funnel\.(window|intake_)|beat_data\[)}
  {merger offset and order}  {^u_merge_funnel\.}
  {prefetch}                 {^gen_prefetch\[\d+\]\.u_prefetch\.}
  {lane packer}              {^gen_lane\[\d+\]\.u_encode\.}
  {cost choice}              {^gen_lane\[\d+\]\.(u_cost\.|choice_)}
  {predictor}                {^gen_lane\[\d+\]\.(u_predict\.|mapped_)}
  {lane FIFO}                {^(gen_lane\[\d+\]\.(u_fifo\.|fifo_)|fifo_fill\[)}
  {pixel input}              {^(u_pix_input\.|s_pix_tready|frame_open|frame_number\[|event_)}
  {code output}              {^(u_code_output\.|m_code_|beat_ready|done_|frame_done)}
  {register slave}           {^(u_ahb_regs\.|enable_pix)}
}

proc unit_class {name} {
  foreach {class pattern} $::classes {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return "other ([lindex [split $name .] 0])"
}

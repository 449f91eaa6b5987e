# Cell models for gate-level simulation

# Take the kit's model folder and the output file
lassign $argv model_dir output

set sources {
  asap7sc7p5t_AO_RVT_TT_201020.v
  asap7sc7p5t_INVBUF_RVT_TT_201020.v
  asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v
  empty.v
}

# Read the kit's models
set text ""
foreach name $sources {
  set path [file join $model_dir $name]
  if {![file readable $path]} {
    puts "gatesim: FAIL cell model $path not found"
    exit 1
  }
  set channel [open $path]
  set body [read $channel]
  close $channel

  # Delay every flop and latch output by 20 ps. The kit's models switch in
  # zero time, so a flop behind more clock buffers than its neighbour would
  # capture the neighbour's new value.
  if {[string match *SEQ* $name]} {
    set count [regsub -all -line {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $body {\1buf #(0.02) (\2, \3);} body]
    puts "gatesim: $count flop and latch outputs delayed"

    # Drop the timing checks and the gates that only feed them, which a
    # zero-delay simulation never uses and which outnumber the function
    # gates, and take the inputs in place of their delayed copies
    set count [regsub -all {\n\t// Timing\n.*?endspecify\n} $body "\n" body]
    regsub -all -line {^\s*wire delayed_[A-Z]+(, delayed_[A-Z]+)*;$} $body "" body
    regsub -all {delayed_(\w+)} $body {\1} body
    puts "gatesim: timing checks dropped from $count sequential cells"
  }
  append text $body\n
}

# Repeat every module under the LVT and SLVT names, because the kit ships
# RVT models only and the flavors share their functions
set output_channel [open $output w]
puts $output_channel $text
foreach flavor {L SL} {
  regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavor flavored
  puts $output_channel $flavored
}
close $output_channel
puts "gatesim: cell models written to $output"

# Black-box instances without parameters

# slang gives a black-boxed module the loop variables of its generate blocks as parameters, and
# OpenSTA cannot read an instance that has any, so we drop them from every black-box instance.
foreach module $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  set names [lmap {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] { set name }]
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

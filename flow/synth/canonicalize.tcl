# Kept modules and black-box instances

# The modules in KEEP_MODULES stay modules of their own, so that flattening can't merge their
# copies with each other or with the logic around them. slang names each instance's copy after
# the instance, hence the pattern.
foreach module [expr {[info exists ::env(KEEP_MODULES)] ? $::env(KEEP_MODULES) : {}}] {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# slang gives a black-boxed module the loop variables of its generate blocks as parameters, and
# OpenSTA cannot read an instance that has any, so we drop them from every black-box instance.
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
  set cells [tee -q -s result.string dump t:$module]
  set names [lmap {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] { set name }]
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# Register arrays
# slang reads each unpacked array as a memory, and the memory passes of synth then merge
# neighbouring words of the pipeline arrays into wide ones, so a flop takes the name of
# another stage and the rtl check pairs it with the wrong register. Mapping the arrays to
# flops here keeps one name for each word and bit, as the check's own reader gives them.
memory_collect
memory_map

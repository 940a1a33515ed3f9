# Parasitics of a routed level

set_thread_count 4
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Give every cut its resistance in ohms
# The platform's RC script is not sourced here, because extraction takes the wires from the rules.
source [file dirname [info script]]/cut_resistance.tcl

# Extract the slow and fast corners
# The kit's rcx_patterns.rules holds a single model (DensityModel 0), the
# nominal RC that the platform's wire values were correlated to. The SS
# corner therefore gets no maximum RC and the FF corner no minimum RC. Both
# files carry the same nominal wires, and the corners differ by their cell
# libraries alone.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set corner_models {slow 0 fast 0}
set extracted ""
dict for {corner model} $corner_models {
  if {$model ne $extracted} {
    define_process_corner -ext_model_index $model $corner
    extract_parasitics -ext_model_file $rules
    set extracted $model
  }
  write_spef $::env(STAGE_OUT)_$corner.spef
  puts "spef: [file tail $::env(STAGE_OUT)_$corner.spef], model $model of [file tail $rules]"
}

# Count the signal nets that have no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "spef: [$block getName], $unrouted connected signal nets without a wire"

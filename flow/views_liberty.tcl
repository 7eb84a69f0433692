# ============================================================================
# views_liberty.tcl : timing model of the block at one corner
# ============================================================================

source flow/views_load.tcl

read_sdc $build/views_liberty_$corner.sdc

write_timing_model -library_name chert_roi_$corner -cell_name chert_roi $build/7_3_liberty_$corner.lib

# ============================================================================
# Supply pins
# ============================================================================

# write_timing_model lists the supply ports as signal inputs. They are
# written as supply pins of the corner's voltage instead.
set raw [open $build/7_3_liberty_$corner.lib]
set text [read $raw]
close $raw

regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts
set voltage_map ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER  { set type primary_power;  set level $volts }
    GROUND { set type primary_ground; set level 0.0 }
    default continue
  }
  if {![regsub "\n    pin\\(\"$name\"\\) \{\[^\}\]*\}" $text \
        "\n    pg_pin(\"$name\") \{\n      pg_type : $type;\n      voltage_name : $name;\n    \}" text]} {
    error "$name is not in the timing model"
  }
  append voltage_map "  voltage_map ($name, $level);\n"
}
if {![regsub {(\n  nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_map" text]} {
  error "the timing model has no nominal voltage"
}

set lib [open $build/chert_roi_$corner.lib w]
puts -nonewline $lib $text
close $lib

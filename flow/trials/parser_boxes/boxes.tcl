# PARSER REGISTER BOXES
# Name, box in database units, and the register groups it holds. Each box holds its registers at
# the flow's 0.60 density with a site of padding each side; the window sits between the frame
# stores' read pins, the small groups by their loads (ingress_16 beside head_sum and tail_16).
set boxes {
  window  {61452 22950 77382 44550}    {w0 w1 offset}
  yiaddr  {48492 52380 53082 56970}    {yiaddr}
  record  {53676 52380 58266 56970}    {r_data_32}
  lease   {107946 72090 112536 76680}  {lease}
  ingress {163998 103140 167238 106380} {ingress_16}
}

proc register_group {name} {
  regsub -all {\\?\[[0-9]+\\?\]} [lindex [split $name $] 0] {} base
  return [string range $base 9 end]
}

proc parser_registers {block} {
  set members [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_parser/* $name] && [string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend members [register_group $name] $inst
    }
  }
  return $members
}

# flat JSON of a synthesized netlist, with the cells' pin directions
yosys -import
foreach file [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SS_*.lib* $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fake*.lib] {
  read_liberty -lib $file
}
read_verilog -defer $::env(GIM_JSON_NETLIST)
hierarchy -top gim_proxy
# the synthesis keeps each unit as a module of its own
setattr -mod -unset keep_hierarchy *
flatten -noscopeinfo -separator /
write_json $::env(GIM_JSON_OUT)

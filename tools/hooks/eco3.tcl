# laypnr's update_netlist finds the gates and registers of the change, but on
# this layout it also undoes scan and strips the repair buffers, as for ECO 2.
# It runs in a trial that is taken back, and only the netlist that it made is
# kept.
begin_trial
update_netlist $eco3_target
set eco3_after [netlist_snapshot]
end_trial -undo

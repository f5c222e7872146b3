# laypnr's update_netlist finds the gates of the change, but on this layout it
# also undoes scan and strips the repair buffers. It runs in a trial that is
# taken back, and only the netlist that it made is kept.
begin_trial
update_netlist $eco2_target
set eco2_after [netlist_snapshot]
end_trial -undo

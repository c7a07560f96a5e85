// placeholder: tasks of the crossings run
  task automatic crossings_fifo_resets();
  endtask

  task automatic crossings_snapshot_resets();
  endtask

  task automatic crossings_held_request();
  endtask


// placeholder: tasks of the crossings run
  task automatic crossings_rx_stop();
  endtask


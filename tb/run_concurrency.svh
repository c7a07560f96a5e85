// placeholder: tasks of the crossings run
  task automatic crossings_concurrency();
  endtask


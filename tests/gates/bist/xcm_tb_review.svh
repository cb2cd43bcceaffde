  // the gate-level BIST check runs its own scenario alone
  task automatic run_review();
  endtask

Array scheduler model check
===========================

Run model-1 ran ``make model`` (``model/run.sh``) on commit 3a5c992 with Rumur
v2025.02.02-1 from the Debian package. The five runs cover the array pipeline
model at one and two gather slots, the pipeline with load and eviction return
pipes, and the message model at one and two slots::

    == pipeline_slots1: model/array_pipeline.m GATHER_SLOTS=1
       1926353 states, 5684387 rules fired in 69s. (69 s)
    == pipeline_slots2: model/array_pipeline.m GATHER_SLOTS=2
       1919901 states, 5674053 rules fired in 70s. (70 s)
    == pipeline_returns: model/array_pipeline.m GATHER_SLOTS=2 MAX_PENDING=2 RETURN_PIPES=true
       329340 states, 1057369 rules fired in 16s. (16 s)
    == messages_slots1: model/array_messages.m GATHER_SLOTS=1
       1733256 states, 7788248 rules fired in 92s. (92 s)
    == messages_slots2: model/array_messages.m GATHER_SLOTS=2
       1733256 states, 7788248 rules fired in 88s. (88 s)
    MODEL PASS: 5 runs

Every run passed, and the whole check took 8.5 minutes. The seeded faults
(``model/run.sh --bad``) ran next, and each of the 15 faulty models gave a
counterexample, for example::

    == messages_reset_keeps_returns: model/array_messages.m FAULT=FAULT_RESET_KEEPS_RETURNS
       error: Assertion failed: ...: unexpected load return
    MODEL PASS: 15 faulty models gave a counterexample

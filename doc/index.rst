Herse-LSTM
==========

Herse-LSTM is a batched LSTM engine for up to 32 utterance streams, built in ASAP7 at 1.1 GHz as eight hardened
slices around a scheduler top.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   verification
   integration
   ir
   release
   design_review

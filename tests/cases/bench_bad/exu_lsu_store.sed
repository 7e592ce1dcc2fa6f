# The store data register loads in every cycle with a credit, not only for a beat
/^    assign slice_send = /s/filled && //

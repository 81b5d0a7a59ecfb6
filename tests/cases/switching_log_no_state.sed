# A switching test log without its comparison of the channels' state.
/^note: state of [0-9]* channels compared with the model/d

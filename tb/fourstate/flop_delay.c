/* Clock-to-output delay for kit flops */
#include <string.h>
#include <vpi_user.h>

static int flop_count;
static int path_count;

/* Does a path terminal carry this signal */
static int terminal_is(vpiHandle path, int side, const char *wanted)
{
  vpiHandle terminal = vpi_handle(side, path);
  vpiHandle signal = terminal ? vpi_handle(vpiExpr, terminal) : NULL;
  const char *name = signal ? vpi_get_str(vpiName, signal) : NULL;

  return name && strcmp(name, wanted) == 0;
}

/* Delay every CLK to Q path of one cell */
static void annotate_cell(vpiHandle cell, double delay_ns)
{
  vpiHandle paths = vpi_iterate(vpiModPath, cell);
  vpiHandle path;
  int found = 0;

  if (!paths) {
    return;
  }

  while ((path = vpi_scan(paths))) {
    s_vpi_time values[12];
    s_vpi_delay delay;
    int index;

    /* Names come from one shared buffer, so compare each at once */
    if (!terminal_is(path, vpiModPathIn, "CLK")) {
      continue;
    }
    if (!terminal_is(path, vpiModPathOut, "Q") && !terminal_is(path, vpiModPathOut, "Q_N")) {
      continue;
    }

    memset(&delay, 0, sizeof delay);
    for (index = 0; index < 12; index++) {
      values[index].type = vpiScaledRealTime;
      values[index].real = delay_ns;
    }
    delay.da = values;
    delay.no_of_delays = 12;
    delay.time_type = vpiScaledRealTime;
    vpi_put_delays(path, &delay);
    path_count++;
    found = 1;
  }

  flop_count += found;
}

/* Walk the module tree below a scope */
static void walk(vpiHandle scope, double delay_ns)
{
  vpiHandle children = vpi_iterate(vpiModule, scope);
  vpiHandle child;

  if (!children) {
    return;
  }

  while ((child = vpi_scan(children))) {
    annotate_cell(child, delay_ns);
    walk(child, delay_ns);
  }
}

/* $flop_delay(scope, delay_ns) */
static PLI_INT32 flop_delay_call(PLI_BYTE8 *name)
{
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  vpiHandle scope = arguments ? vpi_scan(arguments) : NULL;
  vpiHandle amount = scope ? vpi_scan(arguments) : NULL;
  s_vpi_value value;

  (void)name;
  if (!scope || !amount || vpi_get(vpiType, scope) != vpiModule) {
    vpi_printf("FOURSTATE FAIL: $flop_delay needs a module instance and a delay in ns\n");
    vpi_control(vpiFinish, 1);
    return 0;
  }
  vpi_free_object(arguments);

  value.format = vpiRealVal;
  vpi_get_value(amount, &value);

  flop_count = 0;
  path_count = 0;
  walk(scope, value.value.real);
  vpi_printf("flop delay: %.3f ns on %d clock-to-output paths of %d flops\n",
             value.value.real, path_count, flop_count);

  /* Report the count to the caller */
  value.format = vpiIntVal;
  value.value.integer = flop_count;
  vpi_put_value(call, &value, NULL, vpiNoDelay);
  return 0;
}

static PLI_INT32 flop_delay_size(PLI_BYTE8 *name)
{
  (void)name;
  return 32;
}

static void flop_delay_register(void)
{
  s_vpi_systf_data task;

  memset(&task, 0, sizeof task);
  task.type = vpiSysFunc;
  task.sysfunctype = vpiIntFunc;
  task.tfname = "$flop_delay";
  task.calltf = flop_delay_call;
  task.sizetf = flop_delay_size;
  vpi_register_systf(&task);
}

void (*vlog_startup_routines[])(void) = {
  flop_delay_register,
  NULL
};
